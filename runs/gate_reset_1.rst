Gated registers in reset: the speed grade's gates held open while the core reset is asserted
==========================================================================================

In sign-off's gate-level run of the speed grade's final top from random start 1 (``gatesim_engine_175``,
``runs/bench_175.rst``) the synchronized core reset started low and rose with no falling edge, so the
registers behind the memory BIST engine's closed clock gate in ``u_group3`` kept their start values, and
``test=bist``, ``test=bist_fault`` and ``test=sync`` failed. This record covers the change that answers it
(plan, Speed grade: 175 MHz, Gated registers in reset) and the runs on its first layouts. The release run of
release 2.0 that follows it is ``release_2_0_2`` (``runs/release_2_0.rst``).

The change
----------

* RTL (``3e3edc4``): the speed grade's copies of ``lane``, ``track_memory``, ``march_engine``, ``rate_fit``
  and ``cordic`` connect ``test_mode | ~rst_core_n`` (``~rst_n`` in the top's two units) to the clock gate's
  test enable. Release 1.1's ``rtl/`` is unchanged. Synthesis shares one enable gate at each level: an
  ``sg13g2_nand2b_1`` in the partition (``test_mode`` and ``rst_core_n``) and an ``sg13g2_nand2_1`` at the
  top (the synchronized reset and ``test_mode`` inverted), each the only load of its reset net that is not a
  flip-flop's reset pin.
* Layout (``dd05cc6``): ``flow/scripts/reset_tree.tcl`` leaves every load of the partition's reset that is
  not a ``RESET_B`` or ``SET_B`` pin out of the flip-flops' tree and drives it from ``reset_gates_buffer``
  (``sg13g2_buf_8``, ``RESET_GATE_BUFFER``) beside the port's buffer; repair buffers the enable gate's output
  to the nine gates. ``flow/scripts/engine_floorplan.tcl`` gives the top's synchronizer a third branch,
  ``rst_core_gates_buffer``, beside the partitions' and the flip-flops' branches. The 150 MHz levels have
  no such load and are built as before: release 1.0's rebuilt layouts at ``dd05cc6`` matched all eight
  checksums of ``release_1_0_2`` (``make group-final engine-final engine-eco`` in a clean work tree).
* Checks (``4cc2f91``): ``make check-gate-enable-group-175`` and ``check-gate-enable-engine-175``
  (``scripts/gate_enable_timing.sh``) time the reset into each functional gate's enable at the gate's own
  clock pin, in ``func`` and ``mbist`` at the slow and fast corners, with recovery beside it; ``make
  check-bist-starts-175`` (``tests/gatesim/bist_starts.sh``) runs ``test=bist`` on sign-off's gate-level
  build from random starts 1 to 24. The probe ``tests/probes/gatesim_reset_start.sh`` also prints a sample of
  the lanes' and packers' gated registers, runs further starts (``LAST_SEED``) and can build with an earlier
  source copy (``SOURCE``).

Layouts
-------

Both levels were laid out again from synthesis on the same floorplan, grid, outline and pins: the partition
in 74 s and the top in 134 s. Placement's reset tree log of the partition:

.. code-block:: text

   [INFO FLW-0961] reset_tree: 4527 sinks on net684, 777 buffers of placement taken out
   [INFO FLW-0967] reset_tree: 1 logic loads on their own branch, reset_gates_buffer
   [INFO FLW-0964] reset_tree: 648 buffers in 4 levels, insertion 1.690 ns to g_lane\[0\].u_lane.byte_index\[5\]$_DFFE_PN0P_/RESET_B, target 1.750 ns

The flip-flops' tree is the same as before (648 buffers, 1.690 ns against its 1.75 ns target). Both levels met
timing in the flow with no miss, so no ECO stage was needed. Sign-off judged them in ``group_175_signoff_2``
and ``engine_175_signoff_2`` (``signoff run ... --record``; figures in ``runs/signoff.csv``).

The new path
------------

``check-gate-enable-*-175`` on the netlists and parasitics of ``group_175_signoff_2`` and
``engine_175_signoff_2``. The partition is timed alone against its own constraints (``rst_core_n`` 1.7 ns
after the flip-flops' mean clock arrival); the top is timed flat with its four partitions, from the
synchronizer's last stage. Each worst path ends in the gate cell's own check against its clock pin ("clock
gating-check end-point", with the cell's library setup time) and has no exception on it. ``func`` and
``mbist`` give the same figures, since both hold ``test_mode`` low.

.. list-table:: Worst slack of the reset into the gates' enables, beside recovery (ns)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Path
     - Partition, slow
     - Partition, fast
     - Top flat, slow
     - Top flat, fast
   * - Gate enable, setup: lane gates
     - 1.354
     - 2.848
     - 1.507
     - 3.884
   * - Gate enable, setup: capture packers' gates
     - 1.737
     - 3.014
     - 1.889
     - 4.050
   * - Gate enable, setup: BIST engine's gate
     - 1.876
     - 3.096
     - 2.028
     - 4.133
   * - Gate enable, setup: rate fit's and CORDIC's gates
     - (top only)
     - (top only)
     - 1.830 and 1.650
     - 4.090 and 4.021
   * - Gate enable, hold, worst of all gates
     - 1.133
     - 0.417
     - 2.427
     - 0.949
   * - Recovery of the flip-flops' reset pins, worst
     - 2.127
     - 3.039
     - 1.288
     - 3.776

The worst gate path is a lane gate's at both levels. In the partition (flow parasitics, the same path): the
reset enters at 3.209 ns (1.7 ns after the reference arrival of 1.509 ns), passes the port's buffer and
``reset_gates_buffer`` (0.41 ns), the enable gate and three buffers of repair (0.75 ns), and reaches the
gate's ``SCE`` at 4.389 ns; the gate's clock pin is reached at 0.491 ns, 1.02 ns ahead of the reference,
and with the 0.2 ns uncertainty and the cell's 0.215 ns setup the enable is required at 5.791 ns. Recovery
keeps 0.77 ns more slack than the gate path in the partition, so the gate path sets the partition's share:
1.7 + 1.354 = 3.05 ns at most, against 1.7 + 2.127 = 3.83 ns from recovery. The share stays 1.7 ns (plan,
Gated registers in reset; both levels' constraints). At the top the flat recovery slack (1.288 ns, a score
unit register from the synchronizer) stays the tighter.

Seen to fail: ``check-gate-enable-group-175`` on ``release_2_0``'s partition netlist and parasitics, which have
no path from the reset into the gates: ``FAIL func_slow: no setup path to g_lane[0].u_lane.u_lane_gate.u_cell/SCE``
for each of the nine gates in each mode and corner, and the figures missing; exit 2. At the top, on
``release_2_0``'s netlists: 312 failures, 4 passed (the recovery figures).

Gate level
----------

* Sign-off's ``gatesim``: 24 of 24 items at the partition (``group_175_signoff_2``) and 24 of 24 at the top
  (``engine_175_signoff_2``), every run on the synthesised and the final netlist from starts 1, 2, 3 and all
  ones.
* ``make check-bist-starts-175`` on ``engine_175_signoff_2``'s gate-level build of the final top: 24 passed, 0
  failed. The same script on the earlier build (``gatesim_engine_175``, release 2.0's first netlists with the
  RTL of ``f788206``): 23 passed, 1 failed (``FAIL start 1 (exit 1): BENCH FAIL: 24.337 us BIST failed on good
  memories``), as that record gives.
* The probe, from sign-off's four starts and random starts 4 to 24 (``LAST_SEED=24``). The top's gate-level
  run reads its partitions as RTL from the speed grade's source copy, and the start states follow every
  variable that the build holds; so the earlier netlist is rebuilt with a copy of ``f788206``'s source
  (``SOURCE``), and the start numbers pick different states on the two builds.

.. list-table:: Starts whose core reset rises with no falling edge
   :header-rows: 1
   :widths: 22 26 52

   * - Build
     - Starts with no falling edge
     - At the release
   * - Earlier netlist and RTL (``f788206``)
     - 1 and 8 (all four partitions)
     - start 1: ``u_group3``'s BIST fail flags ``0001`` and compare pipeline ``10``, ``u_group0``'s four
       packers off their reset values, ``BENCH FAIL``; start 8: three partitions with lanes or packers off
       their reset values, ``BENCH PASS``
   * - New final top (``engine_175_signoff_2``)
     - 2, 7 and 21 (all four partitions)
     - every partition's BIST engine state ``000``, fail ``0000``, compare pipeline ``00``, and lanes 0 to 3
       and packers 0 to 3 at their reset values; ``BENCH PASS``

On the new build every one of the 27 starts releases with all sampled gated registers at their reset values
and passes. From start 1 on the new build the reset falls at time 0 and rises at 54 ns.

The locked runs ``resets`` and ``test_hold`` (an access in the first cycle after each reset) pass unchanged in
sign-off's ``bench`` at both levels and in ``gatesim``.

Mutants
-------

By the speed grade's own bench (release 1.1's runs and ``test=reset_pulse_copy``), in ``group_175_signoff_2``
and ``engine_175_signoff_2``; the runs with ``--only mutants`` beside them gave the same draws and verdicts.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - All (bar 85%)
     - Control (bar 70%)
   * - Partition
     - 27 of 30, 90% (2 proved equivalent, 3 set aside: 3, 9, 11); survivors 15, 27, 30
     - 17 of 20, 85%; survivors 97, 107, 109
   * - Top
     - 27 of 30, 90% (2 proved equivalent: 6, 16; 1 set aside: 22); survivors 4, 9, 17
     - 19 of 20, 95% (3 proved equivalent: 92, 93, 98); survivor 108

The draw moved little. At the partition two candidates fell in the new expressions, 3 and 11, each a packer
gate's ``test_enable`` stuck at 1 (the gate always open), which the check set aside by its rule as scan mode.
No drawn mutant drops the reset term from a gate's enable. At the top 6 (an ``advance`` bit in the phase
advance's load step) and 98 (``word_best`` never reset) are now proved equivalent, where before they were
survivors; every survivor is one that ``runs/mutants_175.rst`` already analyses, and there is no new one.

After ``release_2_0_2``: a spare group in the SRAMs' middle gap
--------------------------------------------------------------

``release_2_0_2`` failed two of the speed grade's own checks (``runs/release_2_0.rst``). At ``b080974`` the
partition's spare script places a group in each gap between two SRAMs that its grid leaves without one
(``SPARE_GAP_GROUPS``, set for the speed grade only): ``spare_gap_0`` at (1,096.32, 468.72) in the gap from
1,054.3 to 1,182.5 um. Release 1.0's rebuilt layouts still match all eight checksums. Both levels were laid
out again and judged with ``--record`` in ``group_175_signoff_3`` (every check) and ``engine_175_signoff_3``
(every check but ``drc``, whose extra rules take hours outside a release; ``lvs`` and ``levels`` ran after the
partition's run had passed):

.. code-block:: text

   SIGNOFF PASS acq_group_175: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PARTIAL acq_engine_175 (not signed off): 31 passed; not applicable: rebuilt, record; not run: drc

* Partition: setup 0.223 ns, hold 0.083 ns, 50.30 mW, drop 0.147%, utilization 66.9%; mutants 27 of 30 and 17
  of 20, the same survivors. Top: setup 0.449 ns, hold 0.059 ns, 257.97 mW, drop 1.150%; mutants 27 of 30 and
  19 of 20, the same survivors; ``gatesim`` 24 of 24 at both levels.
* ``check-targets-group-175``: 13 of 13, spare-group spacing 147.9 um; ``check-targets-engine-175``: 17 of 17.
* ``check-flat-timing-175``: 24 of 24; the fast-corner hold is now 0.0701 ns flat against 0.0831 (partition) and
  0.0621 ns (top), +8.0 ps. Nothing was done for this check: the output path and the reference registers
  moved with the new layout, and the split between the two references (the partitions' flip-flops clocked
  about 0.1 ns after the top's at the fast corner) is unchanged, so the margin depends on the layout.
* ``check-gate-enable-*-175``: the partition's worst gate enable setup fell to 0.941 ns at the slow corner
  (2.736 fast; hold 1.304 and 0.474), with recovery at 2.137 and 3.039 ns; the top flat has 1.257 and 3.885
  ns, with recovery at 1.564 and 3.928 ns. The partition's share from the gate path is now at most 1.7 + 0.941
  = 2.64 ns, still above 1.7 ns.
* ``check-bist-starts-175``: 24 of 24.

No release run has been made on these layouts.
