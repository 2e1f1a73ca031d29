The speed grade's own bench
===========================

Both speed-grade levels (``acq_group_175``, ``acq_engine_175``) run release 1.1's locked bench with one run
added, ``test=reset_pulse_copy``. The runs below were made at ``f788206`` in this machine's build folder,
with the layouts of ``release_2_0`` (their final DEFs and both synthesised netlists have the same SHA-256 as
that run's).

The extension
-------------

Two files, in ``grade_175/tb``, outside ``tb/`` and outside all that release 1.1's build reads:

* ``grade_175/tb/acq_bench_175_pkg.sv``: package ``acq_bench_175_pkg``, class ``acq_bench_175``, which
  extends the locked class ``acq_bench_pkg::acq_bench``. It adds the task ``test_reset_pulse_copy`` and the
  function ``check_pulse_place``. The one locked task that it redefines is ``run``, as a dispatcher: for any
  test but ``reset_pulse_copy`` it calls ``super.run`` with the same arguments and does nothing else; for the
  new run it repeats the locked task's frame (first line, ``period``, ``power_on``, the closing waits, the
  error count and ``BENCH PASS``). No locked test, check or helper is redefined.
* ``grade_175/tb/acq_engine_175_tb.sv``: release 1.1's patched top (``build/eco/src/tb/acq_engine_tb.sv``)
  with three lines changed. ``diff build/grade_175/src/tb/acq_engine_tb.sv grade_175/tb/acq_engine_175_tb.sv``:

.. code-block:: text

   3c3
   < module acq_engine_tb;
   ---
   > module acq_engine_175_tb;
   46c46
   <   acq_bench_pkg::acq_bench bench;
   ---
   >   acq_bench_175_pkg::acq_bench_175 bench;
   111c111
   <       test = "workload";
   ---
   >       test = "reset_pulse_copy";

``grade_175/design_json.py`` writes both levels' design descriptions (``make g175-source``). The bench's top
is ``acq_engine_175_tb``; its files are release 1.1's eight bench files from the speed grade's copy
(``build/grade_175/src``, which the make step holds byte-identical to release 1.1's ``build/eco/src`` by
SHA-256), release 1.1's top among them, then the two files above. The runs are release 1.1's eleven in their
order, then ``+test=reset_pulse_copy``, with ``clk_core`` at 5.714 ns. The ``[[extra_bench]]`` entry of
``signoff/acq_engine_175.toml`` is gone. The twelve runs took 10.9 s together in sign-off's bench check of the
top (``rtl_simulation_s``), against the command's 40 s.

The run
-------

``test=reset_pulse_copy`` raises ``test_mode``, so the core reset reaches the partitions directly, and
starts a committed acquisition. It waits for the ``clk_core`` edge that ends cycle 36 of the acquisition
(cycle 0 carries ``fe_sync``) and pulls ``rst_core_n`` low 1.0 ns later for 1.5 ns, with no edge inside.
It then lowers ``test_mode`` with the resets high, writes one rate without a COMMIT and runs an acquisition on
what the pulse left behind, checked against the bench's model and the truth, with ``LAST_PHASE`` and
``LAST_RATE`` read back.

The interface specification (Configuration) gives the copy's cycles: with a committed shadow set and no
tail waiting, each partition writes pattern byte i into its working pattern in cycle 6 + i, so the copy
takes cycles 6 to 69. The run prints where its pulse falls against them and fails if the pulse is outside
them or spans an edge:

.. code-block:: text

   0.760 us reset pulse in cycle 37 of acquisition 0 (cycle 0 carries fe_sync), 1.0 ns after its opening
   clk_core edge and 1.5 ns long; the interface specification (Configuration) has the partitions write pattern
   bytes 0 to 63 in cycles 6 to 69, so the pulse falls on byte 31

The check
---------

``make check-bench-175`` (``tests/bench_175/check_bench_175.sh``) runs in CI. Its parts, at ``f788206``, all
passing (about 2 minutes):

.. code-block:: text

   PASS the speed grade's top differs from release 1.1's in its module name, its class and its default run only
   PASS run +test=workload: the same 10 lines under both tops
   PASS run +test=resets: the same 5 lines under both tops
   PASS run +test=config: the same 9 lines under both tops
   PASS run +test=sync: the same 64 lines under both tops
   PASS run +test=edges: the same 10 lines under both tops
   PASS run +test=bist: the same 8 lines under both tops
   PASS run +test=registers: the same 5 lines under both tops
   PASS run +test=bist_fault +sram_stuck=u_group2*g_track[1] +sram_stuck_bit=9: the same 4 lines under both
        tops, 1 of them with a path that starts with the top's module name
   PASS run +test=tail_resync: the same 5 lines under both tops
   PASS run +test=uncommitted: the same 5 lines under both tops
   PASS run +test=test_hold: the same 10 lines under both tops
   PASS partition 0: the pulse cuts the copy in cycle 37, at byte 31
   PASS partition 0: the workload's first copy takes cycles 6 to 69
   (the same for partitions 1, 2 and 3)
   PASS the new run fails on mutant 24
   PASS the new run passes on release 1.1's RTL at 6.666 ns
   PASS the new run passes on release 1.1's RTL at 5.714 ns

The eleven runs are compared without Verilator's own closing lines (they start with ``- `` and name the top's
file and the wall time). One line of ``bist_fault`` is the SRAM model's hierarchical name (``%m``), which
starts with the top's module name; it is compared with release 1.1's name in its place. The copy monitor
(``tests/bench_175/copy_window_monitor.sv``) is bound into the design only in this check, since sign-off's
bench may not reach inside the design. Mutant 24 is the hand-made copy of ``tests/bench_175/run_mutant.sh``
(``pattern_write_q`` of ``u_group1`` never reset); its run fails with ``trk_phase`` of tracks 4 to 7 off the
model (``88e5`` against ``88dd`` on track 4).

Bad inputs. Each was run in a clean work tree at ``f788206`` with one edit, and the check ended with exit 1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edit
     - What failed
   * - The speed grade's top with its watchdog at 1 ms
     - The tops' comparison; ``test=sync`` under the speed grade's top (``BENCH FAIL: watchdog at 1000.000
       us``) and its printed lines (3 failures)
   * - The speed grade's top without the line that copies the design's outputs into the bench
     - The tops' comparison, all eleven runs under the speed grade's top (``acquisition 0 from cycle 77 made
       no load``, ``no response``), the monitored runs and release 1.1's RTL (16 failures)
   * - The class's ``run`` printing one more line before it calls the locked task
     - Each of the eleven runs prints different lines (11 failures)
   * - The pulse moved to cycle 81 (R5-2)
     - The run itself (``BENCH FAIL: 1.011 us the reset pulse in cycle 81 falls outside the pattern copy,
       cycles 6 to 69``), the monitor's cut, and release 1.1's RTL (9 failures)

Release 1.1's RTL
-----------------

The same run passes on release 1.1's patched RTL (``build/eco/src/rtl``) at 6.666 ns and at 5.714 ns, in the
same cycle of the copy, so the behaviour that it checks is the 150 MHz part's too. At 6.666 ns: pulse in
cycle 37 on byte 31, then ``64.070 us load: acquisition 1 L 9412 latency 8389 best 17``, ``BENCH PASS``. No
change to release 1.1 follows.

Sign-off
--------

Each run has its own ``--out`` under ``build/signoff``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Run
     - Command
     - Result
   * - ``own_bench_engine_175``
     - ``signoff run signoff/acq_engine_175.toml -j 6 --only design,bench,coverage,mutants``
     - 4 passed. Bench 17 of 17. Lines 98.9%, branches 98.8%. Mutants all: 26 of 30 (86.7%, bar 85%; 1
       proved equivalent, 1 set aside by the RAM rule), survivors 4, 6, 9 and 17; 24 caught by
       ``test=reset_pulse_copy``. Control: 18 of 20 (90%, bar 70%; 2 proved equivalent), survivors 98 and
       108.
   * - ``own_bench_group_175``
     - ``signoff run signoff/acq_group_175.toml -j 4 --only design,bench,coverage,mutants``
     - 4 passed. Bench 15 of 15, through the level above. Lines 100%, branches 99.2%. Mutants all: 27 of 30
       (90%; 2 proved equivalent, 2 set aside), survivors 15, 27 and 30. Control: 17 of 20 (85%), survivors
       97, 107 and 109. The same survivors as in ``release_2_0``.
   * - ``gatesim_group_175``
     - ``signoff run signoff/acq_group_175.toml -j 5 --only gatesim``
     - 24 of 24 items passed (166 s): every run on the synthesised netlist and on the final netlist, from
       starts 1, 2, 3 and all ones; ``test=reset_pulse_copy`` among them.
   * - ``gatesim_engine_175``
     - ``signoff run signoff/acq_engine_175.toml -j 9 --only gatesim``
     - FAIL, 21 of 24 items passed (99 s). ``test=reset_pulse_copy`` passes on the synthesised and the final
       netlist from starts 1, 2, 3 and all ones, and so do all runs on the synthesised netlist. On the final
       netlist ``test=bist``, ``test=bist_fault`` and ``test=sync`` fail from start 1 (``BENCH FAIL: 24.337
       us BIST failed on good memories``, status register 2 ``0000f000``: all four SRAMs of ``u_group3``);
       the other starts pass.

The top's gate-level failure is not the new run's. ``release_2_0`` ran the same netlists with release 1.1's
top and passed. The start states of a gate-level run follow the names of the simulated variables, and the
new top's module name changes them. ``tests/probes/gatesim_reset_start.sh`` rebuilds sign-off's run with a
monitor bound in. From start 1 every partition's core reset (the top's synchronized reset) is low from
time 0 and rises at 54 ns with no falling edge before it; in simulation an asynchronous reset acts only at
its edge or at a clock edge, so the registers behind the BIST engine's clock gate, which stays off, keep
their start values, and ``u_group3``'s compare pipeline starts at ``10``. The first BIST then flags every
SRAM of that partition. From starts 2, 3 and all ones the reset falls first and the run passes. In silicon
the reset acts by level and clears these registers. Of random starts 1 to 24 of ``test=bist`` on sign-off's
build of this run, only 1 failed; on ``release_2_0``'s build (release 1.1's top) all 24 passed. The README
lists this under Known weaknesses and as open for release 2.0; neither the design nor the locked bench is
changed here.

Both levels' figures are by the design's own bench alone, since no other bench is configured: this is the
figure that binds at a release. Runs at ``0b14fc0`` (the same bench but for the wording of the placement
line when the pulse is outside the copy) gave the same figures and survivors at both levels.
