Release 2.0 runs: the 175 MHz speed grade
=========================================

Run ``release_2_0`` is ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=6`` at commit ``e0015f0``,
started at 21:33 on 2026-12-23 on an empty build folder in a clean work tree. It built both products from
synthesis to GDS, release 1.1 first, judged all four levels by the sign-off command's release bars, ran the
project's checks on every final layout and built and checked both sets of hand-off views. Release 1.1 passes
as it did in ``release_1_1``. The speed grade's partition passes, and its top fails one check, the mutant
bar, which the locked bench cannot reach. Release 2.0 is therefore not declared.

Run ``engine_175_release_2`` judged the speed grade's top again by the release bars at ``efbf61d``, on the
layouts of ``release_2_0`` (no layout input differs between the two commits), with the extra bench of
``runs/mutants_175.rst`` in its configuration and ``tb/pending`` empty. The verdict is the same, since an
extra bench does not count at a release.

Steps
-----

The layouts run one after the other, then release 1.1's checks (lane a) and the speed grade's (lane b) side by
side.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Step
     - Result
     - Time
   * - ``group-final``, ``engine-final``, ``engine-eco``
     - release 1.0's layouts of both levels from synthesis, shown to be release 1.0's by their checksums, and
       release 1.1's ECO on the top
     - 88 s, 151 s, 78 s
   * - ``g175-group-final``, ``g175-engine-final``
     - the speed grade's layouts of both levels from synthesis to GDS
     - 88 s, 167 s
   * - ``eco-synth``, ``check-eco-masks``, ``equiv-engine``
     - release 1.1's top: only Metal2, Via1, Via2 and Metal3 differ from release 1.0's GDS, and the final
       netlist is EQUIVALENT to the patched RTL
     - 6 s, 231 s, 68 s
   * - ``signoff-run-group``
     - SIGNOFF PASS acq_group: 31 passed; not applicable: frozen, rebuilt, levels
     - 782 s
   * - ``signoff-run-engine``
     - SIGNOFF PASS acq_engine_eco: 33 passed; not applicable: rebuilt
     - 2,481 s
   * - release 1.1's own checks
     - ``check-xprop``, scan (6 and 36 chains), BIST on the final netlists, targets (13 and 17), flat timing,
       strict antennas, ``handoff`` and ``handoff-check``: every one passes
     - see below
   * - ``equiv-group-175``, ``equiv-engine-175``
     - both final netlists EQUIVALENT to the speed grade's RTL (exit 0)
     - 7 s, 11 s
   * - ``signoff-run-group-175``
     - SIGNOFF PASS acq_group_175: 32 passed, ``frozen`` among them; not applicable: rebuilt, levels
     - 839 s
   * - ``signoff-run-engine-175``
     - SIGNOFF FAIL acq_engine_175: 32 passed, ``frozen`` among them; failed: mutants; not applicable: rebuilt
     - 2,632 s
   * - ``check-xprop-175``
     - no control output unknown after reset
     - 1 s
   * - ``check-scan-group-175``, ``check-scan-engine-175``
     - 3,840 shift cycles and 63 capture edges of random data through 6 and 36 chains, 11 and 56 passed, 0
       SRAM model errors
     - 106 s, 286 s
   * - ``check-bist-175``
     - ``test=bist`` at 5.714 ns on both final netlists, all sixteen SRAMs
     - 278 s
   * - ``check-targets-group-175``, ``check-targets-engine-175``
     - 13 and 17 passed
     - 24 s, 202 s
   * - ``check-flat-timing-175``
     - 24 passed
     - 14 s
   * - ``check-drop-175``
     - (1.150% + 0.106%) x 1.25 = 1.569% on VDD and (1.033% + 0.090%) x 1.25 = 1.404% on VSS, of 2%
     - 1 s
   * - ``check-antenna-group-175``, ``check-antenna-engine-175``
     - 0 violations at each level
     - 498 s, 1,561 s
   * - ``handoff-175``, ``handoff-check-175``
     - 27 files in ``build/handoff_175/MANIFEST``, commit ``e0015f0`` with a clean tree, product "175 MHz
       speed grade"; the check passes (LEF, manifest, GDS, every Liberty arc against flat timing, port slacks)
     - 113 s, 324 s

The whole run took 7,469 s (124 minutes): 572 s of layouts, then 6,886 s in lane a and 6,897 s in lane b. In lane
a all 16 steps passed, release 1.1's own checks taking 34 s and 192 s (scan), 307 s (BIST), 22 s and 192 s
(targets), 35 s (flat timing), 543 s and 1,539 s (antennas), 125 s and 328 s (hand-off). In lane b 15 of 16
passed. The two tops' sign-off runs ran side by side at 6 jobs each; the machine kept at least 17 GB free.

The top's failure
-----------------

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1513 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL acq_engine_175 (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

The survivors are 4, 6, 9, 17 and 24 of the draw; the control draw passes with 18 of 20 (survivors 98 and
108). ``runs/mutants_175.rst`` gives each survivor's verdict: 4, 6 and 9 change no output, 17 is equivalent
(every score total is even), and 24 shows only after a core reset pulse between two edges in test mode, which
the extra bench's run ``test=reset_pulse_copy`` catches. With that bench the check reads 26 of 30 outside a
release; at a release the locked bench alone binds, and it has no such run. ``engine_175_release_2``:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1486 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL acq_engine_175 (not signed off): 32 passed; failed: mutants; not applicable: rebuilt

It ran at 6 jobs in 2,303 s, beside the last hour of ``release_2_0``, on that run's build with an output
folder of its own, so the hand-off check of ``release_2_0`` read its own sign-off folder.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group_175``
     - ``acq_engine_175``
     - ``acq_engine``, release 1.1
   * - Verdict, by the release bars
     - SIGNOFF PASS, 32 passed
     - SIGNOFF FAIL, 32 passed, mutants failed
     - SIGNOFF PASS, 33 passed
   * - Period
     - 5.714 ns
     - 5.714 ns
     - 6.666 ns
   * - Setup slack, slow corner
     - 0.181 ns
     - 0.434 ns
     - 0.324 ns
   * - Hold slack, fast corner
     - 0.068 ns
     - 0.041 ns
     - 0.066 ns
   * - Static drop, VDD (limit)
     - 0.106%, 1.27 mV (0.3%)
     - 1.150%, 13.80 mV (1.3%)
     - 0.949%, 11.39 mV
   * - Workload power
     - 50.57 mW
     - 258.38 mW
     - 220.74 mW
   * - Cells at synthesis
     - 30,451
     - 43,950
     - 42,175
   * - Utilization
     - 67.8% (release 1.1: 66.2%)
     - 88.4% (release 1.1: 88.3%)
     - 88.3%
   * - Wire length
     - 1.585e6 um
     - 2.545e6 um
     - 2.445e6 um
   * - Frozen against release 1.1's final DEF
     - ports, pins, pin order, outline unchanged
     - ports, pins, pin order, outline unchanged
     - release 1.0's layout, as in ``release_1_1``
   * - Mutants, all and control (bars 85% and 70%)
     - passed
     - 25 of 30 (miss) and 18 of 20
     - 26 of 30 and 18 of 20
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

The figures of both speed-grade levels equal those of ``group_175_signoff_1`` and ``engine_175_signoff_1``
(``runs/grade_175_layout_1.rst``): the flow is deterministic at its pinned thread counts, and no layout input
changed since ``2ef62d9``. The kit's extra DRC rules were not run at any level: sign-off leaves them out of a
release of over 10,000 cells, and says so.

Exit criteria of the speed grade
--------------------------------

* ``acq_group_175`` SIGNOFF PASS by the release bars, with its ``[frozen]`` check: met.
* ``acq_engine_175`` SIGNOFF PASS by the release bars: not met, by its mutant bar alone (25 of 30, bar 26).
  Every other check passes, ``frozen`` among them.
* The project's own checks on the speed grade's final layouts: scan through every chain with the three ports
  held low, memory BIST on the final netlists, the four-state reset check (its locked bench runs at 6.666 ns,
  which it sets itself), flat timing at 5.714 ns, targets, strict antenna deck, and the drop at 1.25 times
  the draw: all pass.
* Hand-off views built and checked in their own folder and ``MANIFEST``: met.
* Release 1.1 rebuilt and passing at the same commit: met.
* ``tb/pending`` empty: at ``efbf61d``; at ``e0015f0`` it held the top's mutant row.
* Exit criteria 1 to 4 of the requirements: memory BIST passes on all sixteen macros in the final netlists'
  simulation; the sustained workload measures a latency of 8,389 cycles against the bound of 8,600; spares,
  decap share and fill density meet the checklist on the final GDS (``check-targets-engine-175``); the drop
  holds with fill and decap in place.

After this run
--------------

From ``f788206`` the run ``test=reset_pulse_copy`` is part of the speed grade's own bench at both levels, and
the ``[[extra_bench]]`` entry is gone (``runs/bench_175.rst``). The top then catches 26 of 30 by its own
bench (``own_bench_engine_175``). No release run has been made since; sign-off's gate-level runs of the top
with the new bench top fail from one random start (``gatesim_engine_175``, README, Known weaknesses).

Run ``release_2_0_2``
---------------------

Run ``release_2_0_2`` is ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=6`` at commit ``52b7432``,
started at 06:54 on 2026-12-24 on an empty build folder in a clean work tree, after the speed grade's clock
gates were held open while the core reset is asserted (``runs/gate_reset_1.rst``). It built both products
from synthesis to GDS, release 1.1 first, judged all four levels by the release bars, ran the project's checks
on every final layout and built the hand-off views. Its speed-grade layouts have the same SHA-256 of both
final DEFs as those of ``group_175_signoff_2`` and ``engine_175_signoff_2``.

All four levels pass sign-off by the release bars:

.. code-block:: text

   SIGNOFF PASS acq_group: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_engine_eco: 33 passed; not applicable: rebuilt
   SIGNOFF PASS acq_group_175: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acq_engine_175: 33 passed; not applicable: rebuilt

Two of the speed grade's own checks fail, so release 2.0 is not declared:

.. code-block:: text

   FAIL check-targets-group-175 (21 s)
     FAIL spare-group spacing: 158.5 um (at most 150.0 um along x plus y from every cell to the centre of a
     complete group; farthest g_lane\[0\].u_lane.g_track\[2\].u_correlator.correlation_i\[1\]$_DFFE_PN0P_ at
     (1121.5, 478.2); 6 cells beyond; straight-line worst 112.7 um; 56 complete groups, 0 incomplete)
   FAIL check-flat-timing-175 (8 s)
     FAIL func fast hold: flat 0.0421 ns, sign-off partition 0.0622 ns, top 0.0685 ns, -20.1 ps (at least -11.4 ps)
     FAIL shift fast hold: flat 0.0421 ns, sign-off partition 0.1021 ns, top 0.0546 ns, -12.5 ps (at least -11.4 ps)
     FAIL mbist fast hold: flat 0.0421 ns, sign-off partition 0.0622 ns, top 0.0685 ns, -20.1 ps (at least -11.4 ps)

* Spare-group spacing (a target of the specification's checklist). The partition's spare groups stand on a
  grid whose tile centres move below an SRAM when they fall inside its keep-out. Of the three gaps between the
  four SRAMs, the outer two received a group that way and the middle one (x 1,054 to 1,182 um) none. Six cells
  that placement put deep in that gap, next to the SRAM row's pins, are 158.5 um from the nearest group. In the
  layouts of ``release_2_0`` the same grid served, since no cell stood that far into the gap.
* Flat hold against the levels' figures (the project's check that the split between the levels adds up).
  Every flat hold slack is positive; the worst, 42 ps at the fast corner, is the output ``trk_phase[69]``
  against its budget, which counts from the mean ``clk_core`` arrival. Flat timing takes that mean over the
  partitions' flip-flops too and picks a reference register in ``u_group3`` at 0.880 ns; the top's sign-off,
  which reads the partitions' views, takes its own flip-flops' mean, 0.771 ns, and gives the same path 0.168
  ns. In ``release_2_0`` the same comparison gave -8.4 ps, inside the allowance; the layouts moved it by 12
  ps. The partitions' flip-flops are clocked about 0.1 ns after the top's own at the fast corner in both runs.

The whole run took 6,532 s (109 minutes): 502 s of layouts, then the two lanes side by side; 33 steps passed and
2 failed. Everything else passed: release 1.1's 16 steps; the speed grade's equivalence (both final netlists), both
sign-off runs, ``check-bist-starts-175`` (24 of 24), reset, scan through 6 and 36 chains with capture rounds
(every SRAM idle), BIST on both final netlists, the top's targets (17 of 17), the new path at both levels
(``check-gate-enable-group-175`` and ``-engine-175``), the block's drop ((1.147% + 0.101%) x 1.25 = 1.559% on
VDD, 1.505% on VSS, of 2%), the strict antenna deck at both levels, and the hand-off views
(``handoff-175``, ``handoff-check-175``).

.. list-table:: Before and after the gates were held open in reset
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (``release_2_0``; gate level and own-bench mutants at ``f788206``)
     - After (``release_2_0_2``)
   * - Sign-off by the release bars, partition and top
     - PASS and FAIL (mutants)
     - PASS and PASS
   * - Gate-level items, partition and top (``gatesim``)
     - 24 of 24 and 21 of 24 (``test=bist``, ``bist_fault``, ``sync`` from start 1)
     - 24 of 24 and 24 of 24
   * - ``test=bist`` from random starts 1 to 24, final top
     - 23 of 24
     - 24 of 24
   * - Mutants, partition (all, control)
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Mutants, top (all, control)
     - 25 of 30 by the locked bench; 26 of 30 and 18 of 20 by the own bench
     - 27 of 30, 19 of 20 by the own bench
   * - Partition setup and hold (slow, fast)
     - 0.181 and 0.068 ns
     - 0.295 and 0.062 ns
   * - Top setup and hold
     - 0.434 and 0.041 ns
     - 0.331 and 0.055 ns
   * - Reset into the gate enables, setup slow / fast, partition
     - no such path
     - 1.354 / 2.848 ns
   * - The same, top flat
     - no such path
     - 1.507 / 3.884 ns
   * - Recovery, partition (slow / fast)
     - 2.042 / 3.005 ns
     - 2.127 / 3.039 ns
   * - Recovery, top (slow / fast)
     - 1.999 / 4.045 ns
     - 1.289 / 3.777 ns
   * - Workload power, partition and top
     - 50.57 and 258.38 mW
     - 50.29 and 258.00 mW
   * - Static drop at the draw, top and partition (VDD)
     - 1.150% and 0.106%
     - 1.147% and 0.101%
   * - Block's drop at 1.25 times the draw (VDD, VSS)
     - 1.569%, 1.404%
     - 1.559%, 1.505%
   * - Spare-group spacing, partition and top
     - within 150 um at both
     - 158.5 um (miss) and 141.0 um
   * - Flat hold against the levels' figures
     - 24 of 24
     - 21 of 24 (miss)

The top's recovery slack fell by 0.71 ns at the slow corner: repair built the top flip-flops' reset branch
differently, and its worst path now runs through a chain of small buffers to the score unit. It stays positive
with 1.29 ns. The new path's figures are those of ``runs/gate_reset_1.rst``, made on the same layouts.

Run ``release_2_0_3``, and ``release_1_2_1``
--------------------------------------------

Run ``release_2_0_3`` is ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=6`` at commit ``e97c8dc``,
started at 19:36 on 2026-12-24 on an empty build folder in a clean work tree, after the port fixes, the BIST
read clocking and the gated registers of the 150 MHz product (``runs/ports_1.rst``). It laid out both
products from synthesis to GDS (the 150 MHz partition in 140 s) and rebuilt release 1.1's reference at
``f3e6413`` with release 1.0's eight checksums matching. Lane b, the speed grade's, ran all its steps. In lane a
the 150 MHz top's sign-off stopped after 5 s:

.. code-block:: text

   FAIL signoff-run-engine (5 s)
     error run: design: there is no file build/eco/design.json

The patched copy is made in two steps since ``c7bff30``, and the layout asks only for the sources, so nothing
in the release steps made the design description. Lane a was stopped; ``ee855e2`` adds the copy's design
description as a prerequisite of that step and changes nothing else. Run ``release_1_2_1`` ran lane a's steps
at ``ee855e2`` in a work tree of that commit sharing ``release_2_0_3``'s build folder (so the layouts, which
no file between the two commits feeds, are that run's), in two lanes of its own from 20:45.

Sign-off verdicts, by the release bars:

.. code-block:: text

   SIGNOFF PASS acq_group_175: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS acq_engine_175: 33 passed; not applicable: rebuilt
   SIGNOFF PASS acq_group: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS acq_engine: 33 passed; not applicable: rebuilt

The speed grade's own checks, all passing:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Equivalence of both final netlists with the RTL
     - EQUIVALENT at both levels
   * - ``check-bist-starts-175``
     - ``test=bist`` from random starts 1 to 24 on the final top: 24 of 24
   * - Reset, scan, memory BIST on the final netlists
     - no unknown control output; 6 and 36 chains with capture rounds, every SRAM idle; BIST passes at 5.714 ns
   * - Targets, partition and top
     - 13 of 13 and 17 of 17: spare spacing 147.9 and 142.0 um, decap 60.0% at both levels, channels 18.90 um
   * - Flat timing
     - 24 of 24; fast hold 42.2 ps flat against 43.6 ps at the top's sign-off (-1.4 ps, allowance -11.4 ps)
   * - Reset into the gates' enables, partition and top flat
     - setup 1.418 and 1.582 ns at the slow corner; recovery 2.091 and 1.358 ns
   * - BIST reads from ``A_BIST_CLK``, partition and top flat
     - setup 0.306 ns slow, hold 1.454 ns fast, equal to the reads from ``A_CLK``
   * - Drop of the block at 1.25 times the draw
     - VDD (1.054% + 0.148%) x 1.25 = 1.503%, VSS 1.404%, of 2%
   * - Strict antenna deck, hand-off views
     - 0 violations at both levels; ``handoff-175`` built the views (``MANIFEST`` at ``e97c8dc``,
       tree clean) and ``handoff-check-175`` passes

Mutants by the speed grade's bench: partition 90% of its draw and 85% of its control draw, top 90% and 90%.
The survivors are those of earlier runs: the partition's 15, 27 and 30, and 97, 107 and 109 (``res_pass_done``
never reset, a lane's ``clock_enable`` stuck at 1, the same changes as the 150 MHz partition's 105 and 106);
the top's 4, 9 and 17, and 98 (``word_best`` never reset) and 108. Their reasons are in ``runs/mutants_3.rst``
and ``runs/mutants_175.rst``.

The 150 MHz product's own checks in ``release_1_2_1``, all passing but the last: equivalence of the top's final netlist
with its RTL (the release steps have no such step for the 150 MHz partition; sign-off's ``equiv`` covers it),
reset, scan
through 6 and 36 chains, memory BIST on both final netlists, targets 13 of 13 and 17 of 17 (spare spacing
148.1 and 138.4 um, no spare cell used, decap 60.0%, current density 33.2%), flat timing 12 of 12 (fast hold
62.5 ps), the BIST reads (0.942 ns setup slow, 1.639 ns hold fast), the gates' enables (1.353 and 1.890 ns
setup slow, recovery 1.015 and 1.558 ns), the strict antenna deck at both levels (0 violations), the hand-off
views built (``handoff``), and their check, which fails:

.. code-block:: text

   reference func fast clk_core: hand-off u_score_unit.part_low[3][8]$_DFF_PP0_/CLK, project spare_group3_flop_0/CLK, arrival 51.6 ps apart
   FAIL func fast port_hold fe_sample[0]: hand-off 0.1426 ns, project 0.1892 ns
   FAIL handoff-check (401 s)

The hand-off's one constraint file a mode names, for each clock, the register nearest the mean arrival at all
three corners at once; the project's constraints pick one at each corner. In this layout the two lie 51.6 ps
apart at the fast corner, so 822 port hold slacks (``fe_sample``, ``trk_phase``, ``trk_rate``, ``fe_sync``,
``trk_load``, ``test_scan_en``, in func and mbist) differ by more than the 13.3 ps tolerance. Sign-off's slack
and every other figure of the check agree. Release 1.2 is therefore not declared. The top's sign-off includes ``frozen`` against release 1.1's final DEF (4 of
4) and ``gatesim``, which the first layout without the gate change had failed. Mutants: partition 90% and 85%
(survivors 15, 27, 30 and 97, 105, 106), top 86.7% and 90% (3, 8, 17, 23 and 98, 108).

.. list-table:: Before and after, 150 MHz product
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (``release_1_1``)
     - Release 1.2 (``release_1_2_1``)
   * - Partition setup, hold (ns)
     - 0.656, 0.081
     - 0.431, 0.063
   * - Top setup, hold (ns)
     - 0.324, 0.066
     - 0.578, 0.073
   * - Workload's power
     - 220.74 mW
     - 222.17 mW
   * - Block drop at 1.25 times the draw, VDD
     - 1.30%
     - 1.242%
   * - Synthesized cells, top
     - 42,175
     - 42,250

Lane b passed all 21 steps in 10,560 s; the layouts took about 18 minutes before it. Release 2.0 is declared
at ``e97c8dc`` from this run. ``make signoff`` itself ended with one failed step, lane a's
``signoff-run-engine`` above, whose lane was stopped and run again as ``release_1_2_1``.


Run ``release_1_2_2``, and ``release_1_2_3``
--------------------------------------------

``release_1_2_1`` had failed only ``handoff-check``: the 150 MHz top's gated subtrees were 1.0 ns late, and the
hand-off constraints' reference register for ``clk_core`` stood 51.6 ps from the project's at the fast corner.
``5eca551`` balances them as the speed grade does (``runs/engine_balance_1.rst``).

``release_1_2_2`` ran ``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=6`` at ``5eca551`` from an empty build
folder (a work tree of its own). The five layouts took 1,118 s; the 150 MHz top's final DEF, spare table and
picture were byte for byte those of ``engine_balance_1``. Lane a then passed 17 of its 18 steps in 10,066 s,
lane b all 21 in 10,454 s. The failed step was the 150 MHz top's sign-off, on its ``record`` check alone::

   fail setup_slack_ns: 0.85723, recorded as 0.57839 (within 0.133)
   SIGNOFF FAIL acq_engine (not signed off): 32 passed; failed: record; not applicable: rebuilt

``runs/signoff.csv`` still held the unbalanced layout's figures. A record run on this layout (bench, size,
exceptions, slack, power, routing) wrote the new ones, committed at ``8b309d2`` together with the port runs'
new part (``tests/mutants/README.rst``). ``release_1_2_3`` then ran, at ``8b309d2`` and on ``release_1_2_2``'s
layouts in the same build folder, the steps whose inputs had changed: the top's sign-off by the release bars
(``make signoff-run-engine``, the bench having changed), the hand-off views and their check against that run's
report. The partition's sign-off and every own check of the final layouts read none of the changed files.

.. code-block:: text

   SIGNOFF PASS acq_group: 31 passed; not applicable: frozen, rebuilt, levels        release_1_2_2
   SIGNOFF PASS acq_engine: 33 passed; not applicable: rebuilt                       release_1_2_3
   SIGNOFF PASS acq_group_175: 32 passed; not applicable: rebuilt, levels            release_1_2_2
   SIGNOFF PASS acq_engine_175: 33 passed; not applicable: rebuilt                   release_1_2_2
   write_manifest: 27 files, commit 8b309d2b9122, tree clean                         release_1_2_3
   reference func fast clk_core: hand-off u_score_table.scores[29][22]$_DFFE_PP0P_/CLK, project u_score_unit.square[7][11]$_DFF_PP0_/CLK, arrival 1.5 ps apart
   ports: 9540 port slacks against the project's constraints, worst difference -1.5 ps shift fast port_setup fe_sample[116]
   slack: 423 s, PASS
   fast: 2112 arc values compared, worst difference -10.3 ps (test_scan_in[35] clk_pkt setup_rising fall: view 0.3020 ns, flat 0.3122 ns)
   ports: 22 s, PASS

.. list-table:: Before and after, 150 MHz product
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_2_1``
     - ``release_1_2_2`` and ``release_1_2_3``
   * - Top setup at slow, hold at fast (ns)
     - 0.578, 0.073
     - 0.857, 0.073 (0.064 in shift)
   * - Top's worst setup path
     - CORDIC to load unit
     - CORDIC stage 9 to stage 10
   * - Farthest port register of ``clk_core`` from the mean, slow
     - 313 ps
     - 44 ps
   * - Flat timing, setup at slow, hold at fast
     - 12 of 12
     - 12 of 12; 0.688 ns, 62.5 ps
   * - Reset into the gates' enables, top flat, setup at slow; recovery
     - 1.890 ns; 1.558 ns
     - 1.788 ns; 1.489 ns
   * - Workload's power
     - 222.17 mW
     - 222.19 mW
   * - Top drop at the draw, VDD and VSS
     - 0.906% and 0.902%
     - 0.894% and 0.900%
   * - Top spare-group spacing
     - 138.4 um
     - 138.9 um
   * - Top mutants (all, control)
     - 26 of 30, 18 of 20
     - 27 of 30, 18 of 20 (23 caught by ``copy_reset_pulse``)
   * - ``handoff-check``
     - FAIL, 822 port slacks 47 to 52 ps off
     - PASS

The speed grade's lane in ``release_1_2_2`` repeated ``release_2_0_3``: its final DEFs are byte for byte the same,
and every figure of its two sign-off reports is equal but the ``frozen`` check's counts of changed cells and
nets, which compare with the 150 MHz top's new final DEF (cells added 9,448 against 9,441). Release 1.2 is declared at ``8b309d2``.
