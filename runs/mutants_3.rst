Mutants: partition port checks
==============================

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

A port monitor (``tb/acq_group_monitor.sv``) is bound into every ``acq_group`` instance. Its checks come
from the interface specification, section Partition interface, and the partition description, sections
Pass pipeline, Results, Memory BIST and Reset and test:

* every status and stream output (``res_*``, ``bist_busy``, ``bist_done``, ``bist_fail``) is low as soon as
  the reset is asserted and while it lasts, since every output is driven by a register that the reset
  clears asynchronously;
* ``res_capture_done`` exactly 1,026 cycles after an accepted ``grp_sync``, ``res_pass_done`` exactly 1,035
  cycles after an accepted ``ctl_pass_start``, and neither at any other time;
* a pass stream of 16 words in the cycles after ``res_pass_done`` with ``res_best`` low, a best stream of
  four words with ``res_best`` high from the third cycle after ``ctl_best_read``, the best words equal to the
  copied lane's words of its pass, and no word outside these streams except in the two cycles after
  ``ctl_abort`` or ``bist_start``, when a word already on its way may still leave;
* after an accepted ``bist_start``, ``bist_busy`` high and ``bist_done`` low in cycles 3 to 2,567,
  ``bist_done`` high and ``bist_busy`` low in cycle 2,568 with the fail flags of the run's stuck SRAM, and
  both held until the next start.

Cases that the documents leave open (a request in the last cycles of a capture or pass, a copy in the cycle
before a pass end, the start of a best stream held back by a pass stream) are not judged. Two runs were
changed so that the monitor sees the cases the survivors need:

* ``resets``: the core reset falls while ``res_pass_done`` of the second pass is high, and the first
  acquisition after the reset has its true rate at hypothesis 3 (0.3 of a step above it);
* ``bist_fault``: a core reset at the end, with the stuck SRAM's fail flag held.

The top's mutants check simulates a flattened top with no ``acq_group`` instance, so the monitor takes part
only in the top's bench and coverage runs and in every run at the partition level.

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
     - Killed in ``bist_fault`` by the reset check. From the all-ones start of the mutants check:
       ``BENCH FAIL: 0.001 us acq_engine_tb.dut.u_group0.u_port_monitor: reset asserted: ... fail 1111``.
       From a zeros start the new reset at the end of the run catches it:
       ``BENCH FAIL: 62.788 us acq_engine_tb.dut.u_group2.u_port_monitor: reset asserted: ... fail 0010``.
   * - partition 30
     - ``rtl/march_engine.sv:96``, a constant bit in the RUN state's encoding
     - Killed in ``bist_fault`` (also ``bist``, ``resets``, ``sync``) by the BIST timing check:
       ``BENCH FAIL: 0.543 us acq_engine_tb.dut.u_group0.u_port_monitor: cycle 5 of BIST: busy 1 done 1``.
   * - partition 96 (control)
     - ``rtl/lane.sv:79``, ``pass_begin`` inverted
     - Killed in ``resets`` by the load check against the model:
       ``BENCH FAIL: 84.175 us acquisition 1: trk_rate 450170, model 0044cf60 (best 3, delta 246)``.
   * - partition 97 (control)
     - ``rtl/group_results.sv:89``, ``stream_active`` stuck at 0
     - Survives, for the reason given for 15: it shows only when a pass end meets a best stream.
   * - partition 105 (control)
     - ``rtl/acq_group.sv:257``, ``res_pass_done`` without its reset
     - Killed in ``bist_fault`` by the reset check. From the all-ones start:
       ``BENCH FAIL: 0.001 us acq_engine_tb.dut.u_group0.u_port_monitor: reset asserted: ... pass_done 1 ...``.
       From a zeros start the reset in ``resets`` catches it:
       ``BENCH FAIL: 21.283 us acq_engine_tb.dut.u_group0.u_port_monitor: reset asserted: ... pass_done 1 ...``.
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
       changes. The monitor's stream check would see these words at the partition's ports, but the top's
       mutants check has no partition instance.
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

The monitor's checks were seen to fail on the partition's mutants, each as the first failure of its run:
the reset check on 4, 27 and 105, the capture and pass timing on 6, 17, 19 and 29, the stream on 2, 22, 104
and 110, and the BIST timing and fail flags on 18, 21, 28, 30, 91, 92, 94, 101, 102 and 108 (for example
``BENCH FAIL: 14.302 us acq_engine_tb.dut.u_group0.u_port_monitor: result word fec07 0050f (best 0) with no
stream due`` for 2). ``tools/mutant_equiv.sh bist_fail_reset``, the reset of ``bist_fail`` left out
(partition 27), fails as it must, with the difference at ``bist_fail[0]``.

Counts
------

.. list-table:: Caught of those drawn (hung counts as caught)
   :header-rows: 1

   * - Level
     - Draw
     - Before (``group_0``, ``engine_0``)
     - After (``mutants_3_group``, ``mutants_3_engine``)
     - Bar
   * - ``acq_group``
     - all
     - 27 of 30, 2 of them by a hang
     - 29 of 30
     - 26 of 30
   * - ``acq_group``
     - control
     - 16 of 20, 1 of them by a hang
     - 18 of 20
     - 14 of 20
   * - ``acq_engine``
     - all
     - 26 of 30
     - 26 of 30
     - 26 of 30
   * - ``acq_engine``
     - control
     - 19 of 20
     - 19 of 20
     - 14 of 20

The three mutants that hung before (4, 21, 92) now fail on the monitor's reset and BIST checks within 18 us
of simulated time.

Not checked
-----------

Gate-level runs of the changed testbench (the sign-off gatesim check) were not run. The proofs for 106 and
8 were undecided, and undecided is not counted as equivalent. The proof for 106 ran before the script had
its third mutant and its ``UNSET_REGISTERS`` option, with the job file that the script writes now.
Both final runs used ``-j 2`` beside the proofs. Partition 15, 97 and 106 and top 3, 8, 17, 24 and
108 remain weaknesses of the bench as listed above.
