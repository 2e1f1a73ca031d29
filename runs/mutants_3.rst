Mutants: the pattern reset, stronger reset and BIST runs, and a port monitor taken out
=====================================================================================

The pattern reset
-----------------

The bench run ``uncommitted`` writes rates and pattern bytes without a COMMIT after a core reset, so the
first acquisition must run on the default working set. On the RTL of ``3d6caf7`` it failed::

    BENCH FAIL: 65.270 us acquisition 0: trk_rate 46c100, model 00470480 (best 12, delta 72)

The partitions cleared their working pattern to zeros and received the default bytes only with a committed
shadow set, so that acquisition correlated against a zero pattern. Commit ``4fd407c`` resets the working
pattern to the default pattern (bytes 0x33), as the interface specification's reset table gives it. The run
fails as above on the RTL of ``3d6caf7`` with the current testbench and passes on ``4fd407c`` and in both
runs below.

Runs
----

``mutants_3_group`` (``build/h_mut2/group_1``) ran on the working tree on top of ``005ea66`` and
``mutants_3_engine`` (``build/h_mut2/engine_1``) on the working tree on top of ``f315854``, each with
``--only bench,coverage,mutants``. The RTL, the model and the sign-off configuration are those of
``4fd407c`` in both. The baselines on the same tree before the testbench changes are ``build/h_mut2/group_0``
and ``build/h_mut2/engine_0``. Both draws are unchanged from ``runs/mutants_2.rst`` (the same numbers,
places and survivors).

Bench and coverage pass at both levels. The ten bench runs take about 14 s together in Verilator. Coverage
is 100% of lines and 98.3% of branches at the partition, 98.9% and 98.4% at the top.

Testbench changes
-----------------

Two runs were changed so that the cases the survivors need occur:

* ``resets``: the core reset falls while ``res_pass_done`` of the second pass is high, and the first
  acquisition after the reset has its true rate at hypothesis 3 (0.3 of a step above it);
* ``bist_fault``: a core reset at the end, with the stuck SRAM's fail flag held, and the status and fail
  register read after it.

A port monitor (``tb/acq_group_monitor.sv``) was also written and bound into every ``acq_group`` instance.
It checked, from the interface specification (section Partition interface) and the partition description,
that status and stream outputs are low through a reset, the exact cycles of ``res_capture_done`` and
``res_pass_done``, the result stream's words and order, and the BIST's busy, done and fail timing. In
``mutants_3_group`` it caught partition 27, 30 and 105 and made the three mutants that hung before (4, 21,
92) fail instead. It was taken out at ``6a91e76``. Sign-off's design check does not let the bench reach
inside the design, and the CI run of ``8ca8eec`` failed it on the bind::

    FAIL  design       13 of 14 items passed, 1 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/acq_group_monitor.sv:360 bind acq_group

``mutants_3_group`` and ``mutants_3_engine`` above were made with the monitor in place, so their counts for
the partition are not those of the release. The counts without it are in the last column of the table of
counts.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level, number
     - Change
     - Verdict
   * - partition 15
     - ``rtl/group_results.sv:90``, ``best_read`` stuck at 0
     - Survives. It loses a ``ctl_best_read`` that arrives while a stream runs. The top reads the best
       registers only after the last pass is scored and each read after the previous stream (design review,
       DR-1), and
       the partition's inputs come only from the top, so no run can send such a read.
   * - partition 27
     - ``rtl/acq_group.sv:257``, ``bist_fail`` without its reset
     - Survives in the release run. The stale flags show at the partition's ports only between the reset's
       assertion and the next BIST start, and the top takes the fail flags only when a BIST run ends. The
       port monitor caught it (``BENCH FAIL: 62.788 us acq_engine_tb.dut.u_group2.u_port_monitor: reset
       asserted: ... fail 0010``), but the bench may not reach the partition's ports.
   * - partition 30
     - ``rtl/march_engine.sv:96``, a constant bit in the RUN state's encoding
     - Survives in the release run. It raises the partition's ``bist_done`` 2,566 cycles early while
       ``bist_busy`` is still high, and the top's sequencer acts on done only with busy low. The port monitor
       caught it (``cycle 5 of BIST: busy 1 done 1``).
   * - partition 96 (control)
     - ``rtl/lane.sv:79``, ``pass_begin`` inverted
     - Killed in ``resets`` by the load check against the model:
       ``BENCH FAIL: 84.175 us acquisition 1: trk_rate 450170, model 0044cf60 (best 3, delta 246)``.
   * - partition 97 (control)
     - ``rtl/group_results.sv:89``, ``stream_active`` stuck at 0
     - Survives, for the reason given for 15: it shows only when a pass end meets a best stream.
   * - partition 105 (control)
     - ``rtl/acq_group.sv:257``, ``res_pass_done`` without its reset
     - Survives in the release run. The stale flag shows at the partition's port only during a reset, and
       the top reads it only during replay. The port monitor caught it (``BENCH FAIL: 21.283 us
       acq_engine_tb.dut.u_group0.u_port_monitor: reset asserted: ... pass_done 1 ...``).
   * - partition 106 (control)
     - ``rtl/lane.sv:55``, lane 2's ``clock_enable`` stuck at 1
     - Survives, not proved. ``tools/mutant_equiv.sh lane_clock_enable`` compares the partition with this
       mutant from the reset on, with the reset free after it. It ended without an answer after 830 s,
       because lane 2's ``drain`` register has no partner: after a pass stopped early it holds in the
       partition and shifts to zero in the mutant. The correlators that the mutant keeps running after such
       a stop are cleared at the next lane marker before any pass end copies them.
   * - top 3
     - ``rtl/group_results.sv:81``, a constant bit in the stream-abort branch
     - Survives. After a BIST start ``u_group1`` sends up to 16 more words. The top frames every stream by
       ``u_group0``'s ``res_valid`` and ``res_best`` alone, ``u_group0`` sends nothing after the start, and
       the top sends no request to the partitions in the 2,570 cycles of the run, so no port of the top
       changes.
   * - top 8
     - ``rtl/lane_horner.sv:43``, ``copy_i_bit`` without its reset
     - Survives. After a reset its stale value moves down the pipeline beside strobes that the reset
       cleared, the correlators add only on a strobe, and the first lane clock edge after the reset reloads
       it. ``tools/mutant_equiv.sh horner_i_bit`` compares the partition with this mutant in lane 3, track
       0, which would settle the top's mutant inside ``u_group0``. It ended without an answer after 826 s,
       and again after 540 s with registers that no reset sets chosen after the reset
       (``UNSET_REGISTERS=chosen_after_reset``), so it is not proved.
   * - top 17
     - ``rtl/score_unit.sv:174``, bit 0 of the score sum inverted
     - Survives, equivalent at the top's ports by hand. Each correlator step adds plus or minus y to both I
       and Q, so I and Q have equal parity and I^2 + Q^2 is even. The mutant therefore adds 1 to every
       track term of every score, the same offset for all 32 hypotheses. The best choice, the fit's
       numerator and denominator and the phases use only differences of scores or the I and Q words, so
       every load is unchanged. A check of the scores against the model would need the bench to reach
       inside the top, which the sign-off rules for the bench forbid and the flattened top of the mutants
       check does not allow.
   * - top 24
     - ``rtl/acq_group.sv:65``, ``pattern_write_q`` without its reset
     - Survives. The partition's reset comes from the core reset synchronizer, which holds it over at least
       two ``clk_core`` edges, and at those edges ``pattern_write_q`` takes the top's ``ctl_pattern_write``,
       which the same reset holds low. It differs only if the reset pin acts directly (``test_mode`` high)
       in the cycle of a pattern write, which no functional mode allows.
   * - top 108 (control)
     - ``rtl/track_memory.sv:62``, ``write_next`` inverted in the address select
     - Survives. It changes the SRAM address only in cycles with ``A_MEN`` low, which the sign-off RAM rule
       sets aside, but that analysis did not finish at the top.

The top's line "26 of 30, 2 equivalent and 1 set aside redrawn" means that the check's own proof replaced
mutants 5 (``rtl/phase_advance.sv:81``) and 16 (``rtl/register_readback.sv:88``) as changing no output, and
its RAM rule set aside 22 (``rtl/track_memory.sv:52``, ``read_enable`` never reset). All three were redrawn,
and the same three are replaced in both new runs. In the control draw 92 and 93 were proved equivalent and
redrawn in both runs. 98 (``rtl/score_unit.sv:66``, ``word_best`` never reset) was proved equivalent in
``engine_0`` and set aside by the RAM rule in ``mutants_3_engine``, redrawn either way. Nothing in the
project changed the draw.

The monitor's checks were seen to fail on the partition's mutants while it was in place, each as the
first failure of its run: the reset check on 4, 27 and 105, the capture and pass timing on 6, 17, 19 and 29,
the stream on 2, 22, 104 and 110, and the BIST timing and fail flags on 18, 21, 28, 30, 91, 92, 94, 101, 102
and 108. ``tools/mutant_equiv.sh bist_fail_reset``, the reset of ``bist_fail`` left out (partition 27),
fails as it must, with the difference at ``bist_fail[0]``, since the flags differ at the partition's ports
during a later reset.

Counts
------

The last column comes from the CI run of ``6a91e76`` (function checks, ``--only
lock,design,bench,coverage,mutants``), the testbench of the release; the release run's own counts are in
its record.

.. list-table:: Caught of those drawn (hung counts as caught)
   :header-rows: 1

   * - Level
     - Draw
     - Before (``group_0``, ``engine_0``)
     - With the monitor (``mutants_3_group``, ``mutants_3_engine``)
     - Without it, ``6a91e76``
     - Bar
   * - ``acq_group``
     - all
     - 27 of 30, 2 of them by a hang
     - 29 of 30
     - 27 of 30 (15, 27, 30 survive)
     - 26 of 30
   * - ``acq_group``
     - control
     - 16 of 20, 1 of them by a hang
     - 18 of 20
     - 17 of 20 (97, 105, 106 survive)
     - 14 of 20
   * - ``acq_engine``
     - all
     - 26 of 30
     - 26 of 30
     - 26 of 30 (3, 8, 17, 24 survive)
     - 26 of 30
   * - ``acq_engine``
     - control
     - 19 of 20
     - 19 of 20
     - 19 of 20 (108 survives)
     - 14 of 20

Of the partition's survivors, the stronger ``resets`` run kills 96 through the top's ports. 27, 30 and 105
need the partition's ports, which only the monitor saw.

Not checked
-----------

The sign-off gatesim check passed on the testbench with the monitor at both levels, on the layouts of
``87d69f4``; the release run repeats it without the monitor. The proofs for 106 and
8 were undecided, and undecided is not counted as equivalent. The proof for 106 ran before the script had
its third mutant and its ``UNSET_REGISTERS`` option, with the job file that the script writes now.
Both runs with the monitor used ``-j 2`` beside the proofs. Partition 15, 27, 30, 97, 105 and 106 and
top 3, 8, 17, 24 and 108 remain weaknesses of the bench as listed above.
