Own checks of the release layouts: slack a corner at a time, strict antennas, and the rest
==========================================================================================

Both levels were rebuilt from an empty build folder by ``make signoff`` at commit ``ea0cacd`` (run
``signoff_release_1``), and every project check of that target ran on the final layouts. The layouts were not
changed afterwards: the one later input change, to the SRAM model of the testbench, reaches no layout step.
The figures below are those of that run, apart from the flow's slack checks, which ``make check-flow-group
check-flow-engine`` ran on the same databases right after it.

Slack at each corner in a session of its own
--------------------------------------------

The flow's final report loads the slow and fast corners in one session. The top's port budgets are counted
from a reference register's clock arrival, and with both corners loaded that register's arrival is taken from
one corner for both, so the fast corner's port delays move with the slow tree. The flow's report of the top
therefore shows a hold miss of 22.4 ps on nine paths from ``fe_sample`` into ``u_groupN/grp_sample``, which
neither corner shows when it is loaded alone, as sign-off loads them. ``scripts/corner_slack.tcl`` now times
``6_final.odb`` with its extracted parasitics one corner a session, in the flow's own mode, and
``scripts/check_flow.py --corner`` judges those figures; the flow's two-corner figures are printed as
information only.

.. list-table:: Worst slack of the routed databases (ps), each corner alone
   :header-rows: 1

   * - Level
     - Setup slow
     - Hold slow
     - Setup fast
     - Hold fast
     - Flow's report, both corners (not judged)
   * - ``acq_group``
     - 730.5
     - 302.7
     - 1,776.9
     - 114.4
     - setup 730.5, hold 108.2
   * - ``acq_engine``
     - 331.3
     - 210.1
     - 2,642.0
     - 44.4
     - setup 550.9, hold -22.4 on 9 endpoints

The top's fast hold margin of 44.4 ps, on ``u_group3/grp_sample[12]``, is the smallest figure here. Sign-off,
with its own extraction, gives the top a hold slack of 71 ps, and flat timing across the hierarchy 71.2 ps.

The check was seen to fail on three damaged copies of the top's fast-corner log:

.. code-block:: text

   hold line made negative   MISS  fast corner alone: worst hold slack -12.0 ps, total -12.0 ps, 1 endpoints violating
   hold line removed         MISS  hold slack at the fast corner, in a session of its own, was read
   hold total made 'zero'    MISS  corner timing log read: could not convert string to float: 'zero'

Strict antenna check
--------------------

Sign-off's antenna check and the router's do not see nets that cross a partition's edge, since the
partition's abstract carries no antenna values, and the kit's deck counts a gate as protected once any
diffusion joins its net through any layer. ``scripts/check_antenna_strict.sh`` writes a stricter copy of the
kit's deck into the work folder at each run, in which a metal's area counts toward a gate's ratio only while
the net, joined up to that metal, reaches no diffusion, and counts the markers of its report.
``make check-antenna-group`` and ``make check-antenna-engine`` run it on each level's final GDS, the top's
with the partitions merged.

.. list-table::
   :header-rows: 1

   * - GDS
     - Violations
     - Time, 4 threads
   * - ``acq_group`` final
     - 0
     - 414 s
   * - ``acq_engine`` final, partitions merged
     - 0
     - 1,333 s

It was seen to fail on a bad input: ``tests/antenna/plate_gds.py`` draws one gate whose poly joins a 200 x
200 um Metal1 plate with no diffusion on the net, and the check reports 7 violations (``Ant.b_Metal1`` to
``Ant.b_TopMetal2``) and fails. A missing GDS and an unknown top cell fail it too. A first try with relative
paths showed that the deck writes its report relative to the GDS's folder, printed an error, and still exited
0; the check failed there only because the report was missing. Paths are now made absolute, and an ``ERROR``
line in the deck's log fails the check by itself.

Other checks of the release run
-------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``check-xprop``
     - no control output unknown after reset (283 unknown before any reset)
     - 1 s
   * - ``check-scan-group-final``
     - 6 chains of 752 to 755 flip-flops, 0 mismatches
     - 26 s
   * - ``check-scan-engine-final``
     - 36 chains, 24 in the partitions (752 to 755 flip-flops) and 12 of the top's own (224 to 659),
       0 mismatches
     - 150 s
   * - ``check-bist-final``
     - BIST passes on all sixteen SRAMs of the final netlists, 5 loads, 479.5 us simulated
     - 232 s
   * - ``check-targets-group``
     - 13 of 13: utilization 66.09%, decap 60.0%, spares 1.61% and 146.7 um, current density 15.3% (VDD)
       and 10.8% (VSS), fill on Activ, GatPoly and Metal1 to Metal5 (lowest Metal2, 36.41%)
     - 19 s
   * - ``check-targets-engine``
     - 17 of 17: channels 18.90 um, decap 60.0%, spares 1.59% and 140.0 um, current density 15.3% on both
       supplies, fill on every layer (lowest Metal2, 37.16%, and Metal3 window 32.56%), six taps a rail
     - 144 s
   * - ``check-flat-timing``
     - 12 of 12, every mode at both corners: func and mbist setup 0.561 ns slow and 2.783 ns fast, shift
       4.311 and 4.611 ns, hold 0.238 ns slow and 0.071 ns fast in every mode
     - 9 s
