Release 1.0
===========

Release 1.0 is declared at commit ``72cd2a5``, from run ``release_1_0_2``: ``make signoff
SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` at that commit, started at 00:01 on 2026-12-23 on an empty build
folder in a clean work tree. It rebuilt both levels to GDS, judged each by the sign-off command's release bars,
ran every project check on the final layouts and built and checked the hand-off views. All 15 steps passed.

Two release runs came before it. ``release_rc_1`` at ``64fecf1`` and ``release_1_0`` at ``2004c7f`` each
failed the last step, ``handoff-check``; the sections at the end give their results and what was changed
for them. ``release_1_0_2`` rebuilt the layout of ``release_1_0`` unchanged: both final DEFs have the same
checksums in the two runs, and every sign-off figure and every own check's log is the same.

.. list-table:: Steps of ``release_1_0_2``
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``group-final``, ``engine-final``
     - both levels to GDS from synthesis
     - 71 s, 122 s
   * - ``signoff-run-group`` (``group_release_2``)
     - SIGNOFF PASS acq_group: 31 passed; not applicable: frozen, rebuilt, levels
     - 467 s, 10 jobs
   * - ``signoff-run-engine`` (``engine_release_2``)
     - SIGNOFF PASS acq_engine: 32 passed; not applicable: frozen, rebuilt
     - 1,803 s, 10 jobs
   * - ``check-xprop``
     - no control output unknown after reset (283 output bits unknown before any reset)
     - 1 s
   * - ``check-scan-group-final``, ``check-scan-engine-final``
     - 6 and 36 chains shifted through, 0 mismatches
     - 32 s, 160 s
   * - ``check-bist-final``
     - ``test=bist`` passes on the final netlists of both levels: BIST by packet and by TAP, started
       mid-replay and in ``test_mbist``, on all sixteen SRAMs
     - 286 s
   * - ``check-targets-group``, ``check-targets-engine``
     - 13 and 17 passed
     - 21 s, 176 s
   * - ``check-flat-timing``
     - 12 passed
     - 9 s
   * - ``check-antenna-group``, ``check-antenna-engine``
     - 0 violations at each level
     - 452 s, 1,193 s
   * - ``handoff``
     - every view built, 27 files in ``MANIFEST``, commit ``72cd2a5``, tree clean
     - 79 s
   * - ``handoff-check``
     - PASS: LEF, manifest, GDS, slack and port checks
     - 270 s

The whole run took 5,142 s (86 minutes).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group`` (``group_release_2``)
     - ``acq_engine`` (``engine_release_2``)
   * - Setup slack, slow corner (func, mbist)
     - 0.656 ns
     - 0.324 ns
   * - Hold slack, fast corner (every mode)
     - 0.081 ns
     - 0.066 ns
   * - Setup slack, shift, slow corner
     - 14.368 ns
     - 4.339 ns
   * - Static drop, VDD and VSS (limit)
     - 0.094% and 0.093%, 1.13 and 1.12 mV (0.3%)
     - 0.949% and 0.914%, 11.39 and 10.97 mV (1.3%)
   * - Workload power
     - 42.97 mW
     - 220.74 mW, each partition counted with its own run
   * - Cells at synthesis (limit)
     - 29,859
     - 42,240 (46,000)
   * - Cell area, die area (goal)
     - 588,223 um2; 1,209,080 um2 (1,209,200)
     - 880,910 um2; 6,575,649 um2 (6,576,000)
   * - Wire length
     - 1.578e6 um
     - 2.442e6 um
   * - Acquisition latency of the sustained run (goal)
     - 8,389 cycles
     - 8,389 cycles (8,600)
   * - Mutants caught, all and control (bars 26 of 30 and 14 of 20)
     - 27 of 30 and 17 of 20
     - 26 of 30 and 19 of 20
   * - Compare points of the register check left to random cycles
     - 384 of 14,247
     - 136 of 23,559
   * - DRC
     - 590 rules, no marker
     - 590 rules and density, no marker
   * - LVS
     - clean
     - 0 opens, 0 shorts, 0 faults at the partitions' edges

The kit's extra DRC rules were not run at either level: sign-off leaves them out of a release of over
10,000 cells, and says so in its notes. The partition's density is judged in the top's merged GDS.

The partition's layout is the same as in ``release_rc_1``, with the same figures. The top's setup slack is
0.324 ns against 0.391 ns there: its worst path is again the rate fit's result into the phase advance
behind the fit's clock gate, as on the layout of ``1dfe7ab`` (``runs/worst_paths_2.rst``). The top's hold
slack of 66 ps is on the TAP's two-stage synchronizers.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``acq_group``
     - ``acq_engine``
   * - Utilization
     - 66%
     - 66.23%
     -
   * - Channels between partitions
     - at most 20 um
     -
     - 18.90 um
   * - Decap share of free row area
     - at least 50%
     - 60.0%
     - 60.0%
   * - Spare cells, share and farthest cell from a group
     - about 1.5%, within 150 um
     - 1.61%, 147.8 um
     - 1.59%, 142.9 um
   * - Current density, worst segment
     - under 70% of the limit
     - 16.6% (VSS, Metal1)
     - 29.2% (VDD, Metal1), 22.3% (VSS, TopMetal2 tap stub)
   * - Supply taps at the die edge
     - three a rail on each of the north and south edges
     -
     - 3 and 3 for each rail
   * - Fill density, merged GDS
     - the kit's density rules
     - Activ 38.10%, Metal1 to Metal5 36.48 to 47.88%
     - Activ 38.37%, Metal2 37.27% (lowest metal), TopMetal1 37.63%, TopMetal2 50.78%
   * - Flat timing across the hierarchy, worst setup and hold
     -
     -
     - 0.324 ns (slow), 0.066 ns (fast), every mode
   * - Strict antenna deck
     - no violation
     - 0 violations
     - 0 violations

The static drop above is sign-off's analysis of the final database, with the decap cells in place as
cells on the rails and fed at the six taps of each rail at the die edge. Metal fill is not part of it:
the fill shapes are added to the GDS only and are tied to no net, so they carry no supply current. The
density figures are read from the merged GDS with all fill in place.

Hand-off views
--------------

``make handoff`` built every view into ``build/handoff``. ``MANIFEST`` names commit ``72cd2a5`` and says
"tree clean". The run's own ``engine-final`` redraws the pictures under ``doc/images``. The manifest leaves
that folder out of the tree state and lists any change in it in its log. In this run the pictures came out
byte for byte as committed, and no file of the work tree changed.

.. list-table:: ``handoff-check`` in ``release_1_0_2``
   :header-rows: 1

   * - Part
     - Result
   * - LEF against the final DEF
     - PASS: size 2,923.68 x 2,249.10 um, 532 pins, 530 signal pins with the DEF's direction, layer, side and
       shape, VDD and VSS on TopMetal2 covering every tap, obstructions on Metal1 to TopMetal2
   * - Manifest
     - PASS: 27 files match their checksums, commit ``72cd2a5``, tree clean
   * - GDS against the final DEFs
     - PASS: top cell ``acq_engine``, four ``acq_group`` at the DEF's places, 110,751 and 73,926 components,
       fill on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2
   * - Liberty port arcs against flat timing (25 ps allowed)
     - PASS: 2,104 arc values a corner; worst differences +6.3 ps (slow, ``test_scan_out[19]``), -4.0 ps
       (typ) and -5.3 ps (fast, ``test_scan_in[35]``)
   * - Slack with the hand-off constraints and parasitics, each mode and corner, in the open timer
     - PASS: every figure within 2% of sign-off's (largest difference 1.8 ps, shift typical), and within its
       bound of the figure with the project's own constraints in the same timer (below). 9,540 port slacks
       lie within 1.8 ps of those with the project's constraints.

The slack part, as the check printed it (sign-off's figure, the hand-off figure, their difference and the
2% tolerance, then the figure with the project's constraints, the difference and its bound)::

    mode   corner check   sign-off  hand-off  difference  tolerance       project  difference   bound
    func   slow   setup    0.3239    0.3238      -0.0 ps    13.3 ps    0.3238    +0.0 ps   1.4 ps  ok
    func   fast   hold     0.0656    0.0656      +0.0 ps    13.3 ps    0.0656    +0.0 ps   2.7 ps  ok
    shift  slow   setup    4.3394    4.3394      +0.0 ps    86.8 ps    4.3394    +0.0 ps   1.4 ps  ok
    shift  typ    setup    4.5048    4.5029      -1.8 ps    90.1 ps    4.5048    -1.8 ps   2.8 ps  ok
    shift  fast   setup    4.6055    4.6038      -1.7 ps    92.1 ps    4.6055    -1.7 ps   2.7 ps  ok
    shift  fast   hold     0.0656    0.0656      +0.0 ps    80.0 ps    0.0656    +0.0 ps   2.7 ps  ok
    mbist  slow   setup    0.3239    0.3238      -0.0 ps    13.3 ps    0.3238    +0.0 ps   1.4 ps  ok

(The other eleven rows are ok as well, with differences of 0.0 ps.) A hand-off file is one SDC a mode for all
three corners, so each clock's port budgets count from one reference register, the one whose arrival lies
nearest the clock's mean at all three together. The project's constraints take the register nearest the
mean at each corner alone. Each slack session of the check prints its reference registers' early and late
clock arrival, and the bound on a mode's worst slack with the two files is 1 ps plus the largest difference
between the two files' registers at that corner. That difference was 0.4 ps at slow (``clk_pkt``), 1.8 ps
at typical and 1.7 ps at fast (``clk_tap``: ``u_control.u_tap.fail_held[3]`` in the hand-off files against
``u_control.u_tap.u_acknowledge.stage1`` at fast). Shift's worst setup path at the typical and fast corners is the
output ``test_tdo`` on ``clk_tap``, and its slack differs between the two files by exactly that arrival
difference.

Damaged views
~~~~~~~~~~~~~

``tests/handoff/run.sh`` damages a copy of each view of this run and runs its check. A damaged view
counts as caught only where its check ran to its own FAIL verdict. On the views of ``release_1_0_2`` all
seven damaged views failed their checks, and none passed (``damaged views: 7 failed their check
as they must, 0 did not``):

.. list-table::
   :header-rows: 1

   * - Damage
     - Check and result
   * - ``damage_lef.py``: ``fe_sample[0]`` moved to the east edge, ``clk_pkt`` moved to Metal3, 8 VDD straps
       at the south edge removed, ``trk_rate[9]`` removed
     - ``check_handoff_lef.py``: FAIL, 10 faults (pin names, signal pins, supply pins)
   * - ``damage_manifest.py``: one checksum changed, the last file left out
     - ``check_handoff_lef.py``: FAIL, 2 faults (manifest)
   * - ``damage_gds.py``: one partition and the 39,872 TopMetal2 fill shapes removed
     - ``check_handoff_gds.py``: FAIL, 3 faults (partitions, cells, fill)
   * - ``timing_sdc_budget.sh``: 281 ``trk_`` output budgets of func 3.0 to 4.5 ns
     - slack check: FAIL, func slow setup -0.0382 ns against sign-off's 0.3239 ns
   * - ``timing_sdc_offset.sh``: the three ``clk_tap`` setup budgets of shift 20.000 to 20.005 ns
     - slack check: FAIL against the project's constraints alone, shift setup -5.0 ps at slow and -6.7 ps
       at fast against bounds of 1.4 and 2.7 ps
   * - ``timing_spef_capacitance.sh``: every capacitance of the top's slow SPEF times 1.3
     - slack check: FAIL, func slow setup 0.0760 ns against 0.3239 ns
   * - ``timing_liberty_arc.sh``: the first clock-to-output table of ``trk_phase[12]`` at slow times 1.1
     - port check: FAIL, ``trk_phase[12]`` output_min rise 3.8614 ns in the view against 3.5107 ns flat

The offset test stays within 2% of sign-off's slack. Only the comparison with the project's own
constraints finds it.

The second release run, ``release_1_0``
---------------------------------------

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` at ``2004c7f``, started at 21:19 on 2026-12-22 on
an empty build folder, took 5,221 s and passed 14 of its 15 steps: SIGNOFF PASS at both levels by the
release bars (``group_release_1``, ``engine_release_1``) and every own check, each with the figures above.
``handoff-check`` failed on one item of its slack part. With the hand-off constraints, shift's setup slack
at the fast corner was 4.6038 ns, against 4.6055 ns with the project's own constraints in the same timer. The
check then bounded that difference at 1 ps flat, and it was 1.7 ps. Both figures lay within 2% of
sign-off's 4.6055 ns, as did every hand-off slack. ``MANIFEST`` said "tree dirty", because the run redrew
the pictures under ``doc/images``. No source of the views had changed.

The flat 1 ps bound did not allow for the one thing in which the two files must differ, the reference
register of each clock's port budgets (above). Constraints with a reference register for each corner would
need one file a mode and corner, not the one file a mode that the hand-off asks for. So the check now bounds
the difference by the arrival difference of the two files' registers, which it reads in each session, plus
1 ps (``16c2174``). It passed on the views of ``release_1_0``, and ``tests/handoff/timing_sdc_offset.sh``
showed it failing on a 5 ps budget error that the 2% rule lets through. The manifest leaves ``doc/images`` out of
the tree state (``72cd2a5``). Neither change touches the layout, which was rebuilt unchanged in
``release_1_0_2``.

The first release run, ``release_rc_1``
---------------------------------------

``make signoff SIGNOFF_RELEASE=--release SIGNOFF_JOBS=10`` at ``64fecf1``, started at 19:16 on an empty build
folder, passed 14 of its 15 steps: SIGNOFF PASS at both levels by the release bars (``group_release_rc_1``,
``engine_release_rc_1``; top setup 0.391 ns, hold 0.065 ns, drop 0.905% and 0.876%, power 220.12 mW), and
every own check, the strict antenna decks included (378 s and 1,232 s). ``handoff`` built the views in 82 s;
``handoff-check`` failed in 36 s on two counts::

    func   fast   setup    2.7154    2.6543     -61.1 ps    54.3 ps    2.6531    +1.3 ps  FAIL, FAIL against the project's constraints
    FAIL slow test_scan_in[23] clk_core setup fall: view 0.0780 ns, flat 0.1069 ns, -28.9 ps
    FAIL typ test_scan_in[23] clk_core setup fall: view -0.0105 ns, flat 0.0235 ns, -34.0 ps
    FAIL fast test_scan_in[23] clk_core setup fall: view -0.0479 ns, flat -0.0185 ns, -29.4 ps

* Slack: the fast corner's worst setup path is the output ``trk_rate[12]``, whose budget counts from a
  reference register. Sign-off gave 2.7154 ns and the router's timer 2.6531 ns with the project's own
  constraints, on the same data path to the picosecond: the router's timer took the reference register's
  early clock arrival with reconvergence credit, sign-off's its late one. The slack sessions of the check now
  run in the open timer that sign-off runs (``ff2392c``), which gave 2.7154 ns with the project's
  constraints and 2.7168 ns with the hand-off ones on the same layout.
* Ports: ``test_scan_in[21]`` and ``[23]`` had their buffers up to 1.7 mm from their pins, where global
  placement had pulled them, so their port nets carried 290 fF of wire, which the view gives as one pin
  capacitance. The view's checks there differed from flat timing by up to 34 ps, over the 25 ps allowed.
  A hook before detailed placement now puts each port's buffer beside its pin (``2004c7f``). On a trial of
  that layout the worst difference was 6.3 ps.

The second change moved the top's layout, so the release was run again from an empty build folder at
``2004c7f``. The partition's inputs did not change, and its layout and figures are the same in both runs.
