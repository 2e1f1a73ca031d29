Mutants of the speed grade's top
================================

The speed grade's top draws 30 mutants over all modules and 20 in control logic. With the speed grade's own
bench (release 1.1's locked bench with the run ``test=reset_pulse_copy`` added, ``runs/bench_175.rst``),
four of the 30 survive: 26 caught, 86.7% against the bar of 85%, in run ``own_bench_engine_175`` at
``f788206``. The control draw passes with 18 of 20. The locked bench alone caught 25 (83.3%, run
``release_2_0`` and the runs below); the new run catches mutant 24.

Against release 1.1's draw in the same release run (``release_2_0``, both levels' ``mutants/mutants.csv``),
compared by place and change: the speed grade's two new modules (``sram_track`` and ``track_memory``) add
mutant 2 (``~test_mode`` stuck at 0 at an SRAM's BIST enable, caught) and shift the numbers by one. Survivors
4, 9, 17 and 24 are release 1.1's survivors 3, 8, 17 and 24. Survivor 6 is release 1.1's mutant 5, which
the check proved equivalent there and replaced, and left undecided here; the check runs each proof under a
CPU limit, and the speed grade's top is a slightly larger problem. That one verdict is the difference
between release 1.1's 26 of 30 and the speed grade's 25. Mutant 10 hangs here where release 1.1's 9 is
caught; both count as caught.

Runs
----

``mutants_175_0`` (``signoff run signoff/acq_engine_175.toml --only mutants``, out
``/var/cache/g175/mut_engine``) ran on ``cc5105c`` with the locked bench alone. ``mutants_175_1`` (``--only
design,bench,coverage,mutants``, out ``/var/cache/g175/mut_extra``) ran on the working tree on top of
``3cfe402`` with the extra bench of ``70eaabb`` added to the configuration; the RTL and the locked bench are
those of ``3cfe402``. Both are outside ``build/`` and are not kept. ``own_bench_engine_175`` (``--only
design,bench,coverage,mutants``, out ``build/signoff/own_bench_engine_175``) ran at ``f788206``, where the
speed grade's own bench has the twelve runs and no extra bench is configured.

.. code-block:: text

   mutants_175_0:        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   mutants_175_1:        all: 83.3% by the design's own bench alone, which is what binds at a release
                         fail pending/*: nothing fails under the pending row acq_engine_175:mutants: remove the row
   own_bench_engine_175: pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
                         pass control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
                         mutants.csv: 24,all,caught,test=reset_pulse_copy

In ``mutants_175_1`` the bench and coverage pass (16 of 16 bench items, lines 98.9% and branches 98.8% by
the locked bench alone), and the draw reads 26 of 30 with the extra bench; the one failure is the pending
row, which listed the miss and was dropped in ``70eaabb``. In ``own_bench_engine_175`` the bench passes 17
of 17 items and coverage is unchanged (lines 98.9%, branches 98.8%). The draw is the same in all three runs.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Verdict
   * - 4
     - ``group_results.sv`` line 81, group 1: ``stream_active`` set instead of cleared on ``stream_abort``
     - Not observable. ``stream_abort`` comes only with a BIST grant, which never falls in a tail, and the
       score unit stops taking words two cycles before the partitions see the abort. The extra stream of
       group 1 repeats a word already held or ends a pass stream that nothing takes. The top reads group 1's
       words only under group 0's valid and best flags, and the next pass end restarts group 1 in step.
   * - 6
     - ``phase_advance.sv`` line 81: bit 6 of ``advance`` inverted on the idle path (the mux that ``busy``
       selects, in the netlist of the mutant run)
     - Not observable. ``advance`` toggles only while the unit is idle. The load unit reads it at the first
       edge after ``done``, when it still holds the right value, and the next start clears it before the
       division. A monitor counted no idle edge before any load in ``workload``, ``edges`` and
       ``tail_resync``.
   * - 9
     - ``lane_horner.sv`` line 43: ``copy_i_bit`` of one lane's track never reset
     - Not observable. ``copy_i_bit`` is loaded at the same edge as ``copy_strobe``, which keeps its reset,
       so a stale bit always travels with the strobe low, and the correlators add only under the strobe.
   * - 17
     - ``score_unit.sv`` line 174: bit 0 of the score total inverted
     - Equivalent. I and Q of one correlator add the same interpolated values with either sign, so I and Q
       are equal modulo 2 and I^2 + Q^2 is even. Every total has bit 0 low, the mutant adds exactly one to
       every score, and the best, the fit's numerator and its denominator are unchanged at any amplitude. A
       monitor saw bit 0 set at 0 of 141,662 edges.
   * - 24
     - ``acq_group.sv`` line 65: ``pattern_write_q`` of group 1 never reset
     - Observable only in test mode. In ``func`` the reset synchronizer holds the partition reset for two
       edges or more, and the register takes the cleared ``working_pattern_write`` in them. With
       ``test_mode`` high the reset pin acts directly, so a core reset pulse between two edges during the
       64-cycle pattern copy leaves the register high, and the next edge writes byte 0 into group 1's freshly
       reset pattern. Caught by the speed grade's own bench since ``f788206`` (``test=reset_pulse_copy``).

The verdicts of 4, 6, 9 and 17 are reasoning on the RTL, backed by the monitors named and by the new run
passing on hand-made copies of each mutant; no formal proof was run. The check itself neither proved nor
set aside any of them. They are the four survivors of ``own_bench_engine_175``.

The new run
-----------

``test=reset_pulse_copy`` was first an extra bench (``tests/bench``, from ``70eaabb``), which counts for the
check but not at a release. It is now part of the speed grade's own bench at both levels: the class
``acq_bench_175`` in ``grade_175/tb/acq_bench_175_pkg.sv`` extends the locked class, and the top
``grade_175/tb/acq_engine_175_tb.sv`` is the locked top with its module name, class and default run changed
(``runs/bench_175.rst``). The run raises ``test_mode``, accepts a committed ``fe_sync``, pulses ``rst_core_n``
low for 1.5 ns between two edges in cycle 37 of the acquisition (byte 31 of the partitions' copy, which the
interface specification places in cycles 6 to 69), lowers ``test_mode`` with the resets high, writes one rate
without a COMMIT and runs an acquisition, checked against the bench's model and the truth, with
``LAST_PHASE`` and ``LAST_RATE`` read back.

.. list-table:: ``tests/bench_175/run_mutant.sh`` (hand-made copies of each mutant in a scratch folder)
   :header-rows: 1

   * - RTL
     - The new run
     - Release 1.1's eleven runs
   * - the speed grade's
     - PASS
     - PASS
   * - mutants 4, 6, 9 and 17
     - PASS
     - PASS
   * - mutant 24
     - FAIL (``trk_phase`` of tracks 4 to 7 off the model, ``88e5`` against ``88dd``)
     - PASS

The table was made at ``f788206`` with ``tests/bench_175/run_mutant.sh MUTANT`` (the new run, under the speed
grade's top) and ``run_mutant.sh --locked MUTANT`` (release 1.1's eleven runs under release 1.1's top), at
5.714 ns. Earlier, with the extra bench of ``70eaabb``, whose ``test_reset_pulse_copy`` is the same task but
for the placement line, the run passed unmutated and failed on 24 with seeds 1 to 8 at 5.714 and 6.666 ns;
built on the mutant run's own netlist (``mutated.v``), it passed with no mutant and with 4, 6, 9 and 17, and
failed with 24, with registers started at 0 and at 1. ``make check-bench-175`` repeats the pass on the RTL and
the failure on mutant 24 with the speed grade's own bench, and runs in CI.

What stays open
---------------

Nothing for the bar: 26 of 30 by the design's own bench. The four survivors stay, with their reasons above.
Survivor 6 is release 1.1's mutant 5, which the check proved equivalent on release 1.1's top and leaves
undecided here. Other seeds of the locked bench do not help: seeds 1 to 4 on every run and seeds 5 to 24 on
eight runs (``workload``, ``resets``, ``config``, ``sync``, ``edges``, ``registers``, ``tail_resync``,
``uncommitted``) caught none of the five survivors of the locked bench, and the only failures of that sweep
were ``test=config`` with seeds 10, 19, 22 and 24, which fail the same way with no mutant (the working grid's
gap, README, Known weaknesses).

The new run relies on the copy's timing, which the interface specification now gives: the run fails if its
pulse falls outside cycles 6 to 69, and the monitor in ``make check-bench-175`` shows the design's copy in
those cycles. A design whose copy moved would fail that check, not sign-off's bench, which cannot see the
copy. The run lowers ``test_mode`` with the resets high, which the interface specification allows, since no
shift has run (its rule on ``rst_core_n`` applies after scan shift).
