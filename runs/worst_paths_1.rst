Worst paths at sign-off, and the top's hold margin at the fast corner
=====================================================================

The layouts in the build folder (partition and top as built at ``ea0cacd`` and signed off as ``group_signoff_6``
and ``engine_signoff_3``) were timed again by sign-off's timing check alone, and the three worst setup paths
at the slow corner and hold paths at the fast corner of each level and mode were read from its reports.
The top's small hold margin in the flow's own timing was then traced piece by piece against sign-off and flat
timing. No layout or flow setting was changed for these runs.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Command, output folder
     - Result
   * - ``paths_group_1``
     - ``signoff run signoff/acq_group.toml --only timing -j 2``, ``build/h_paths/group``
     - SIGNOFF PARTIAL, 8 passed (timing only), 269 s; setup 0.758 ns, hold 0.091 ns
   * - ``paths_engine_1``
     - ``signoff run signoff/acq_engine.toml --only timing -j 2``, ``build/h_paths/engine``
     - SIGNOFF FAIL, 7 passed, failed: exceptions; setup 0.561 ns, hold 0.071 ns
   * - ``paths_engine_2``
     - the same, same folder, on an unchanged constraints file
     - SIGNOFF PARTIAL, 8 passed (timing only), 546 s; setup 0.561 ns, hold 0.071 ns

``paths_engine_1`` failed only because ``constraints/acq_engine.sdc`` changed in the working tree while it ran:
the clock ports' driving cell moved out of ``all_inputs`` into a line of its own, which times the same. The
func sessions read the old file and the mbist sessions the new one, whose lines lie four apart, so the
exceptions check counted 20 exceptions instead of 13 and found 7 that matched no path. ``paths_engine_2`` ran
on the new file, which did not change during it, and every timing check passed with 13 exceptions and the same
figures. Both levels' figures equal those of ``group_signoff_6`` and ``engine_signoff_3``.

Worst paths
-----------

Sign-off writes each mode and corner's report with five paths a path group, clocks expanded. The excerpts below
were made from those reports by ``scripts/worst_paths.tcl build/h_paths/group build/h_paths/engine``, which
ranks the paths of all clock groups and lists recovery and removal (the asynchronous group) apart. They were
shortened by hand where paths repeat, and the load and slew of ``out_i[19]`` were added from the report. All
figures are in ns. The mbist mode gives exactly the paths and slacks of func at both levels, and shift gives the hold
paths of func with the same slacks to the picosecond, since hold does not depend on the period.

.. list-table:: Three worst paths a level, mode and check
   :header-rows: 1
   :widths: 12 10 12 18 48

   * - Level
     - Modes
     - Check
     - Slack
     - Paths and what limits them
   * - ``acq_group``
     - func, mbist
     - setup, slow
     - 0.758, 0.771, 0.812
     - Horner output into the correlator's 20-bit add-subtract, in one cycle by architecture; then two result
       registers to ``res_i`` against the 4.0 ns outside budget, each driving a long wire to its port buffer
   * - ``acq_group``
     - shift
     - setup, slow
     - 14.480, 14.566, 14.724
     - Scan outputs through the ``test_mode`` AND gates against the 24 ns shift budget
   * - ``acq_group``
     - all three
     - hold, fast
     - 0.091, 0.095, 0.104
     - Write data into the SRAMs (``A_DIN``): the macro's input hold of 0.34 ns, met with delay cells
   * - ``acq_engine``
     - func, mbist
     - setup, slow
     - 0.561, 0.579, 0.596
     - ``u_rate_fit.rate[1]`` into ``u_phase_advance.remainder``: 33 cells of arithmetic, launched 1.08 ns
       after the capture register's clock, behind the rate fit's clock gate
   * - ``acq_engine``
     - shift
     - setup, slow
     - 4.337, 17.016, 17.078
     - ``test_tdo`` from the falling TAP edge against the 20 ns outside budget; scan inputs to ``u_group2``
       against 20 ns, with 1.8 ns of buffers on the way
   * - ``acq_engine``
     - all three
     - hold, fast
     - 0.071, 0.073, 0.074
     - The TAP's two-stage synchronizers (reset, acknowledge, done), ``stage1`` straight into ``stage2``:
       clock skew of 27 ps and the 50 ps uncertainty on a path with no cell

Recovery and removal lie further off: partition recovery 0.977 and removal 0.187 from ``rst_core_n``, top
recovery 2.144 and removal 0.192 from ``u_reset_sync_core.stage2``. At the top, the worst hold path into a
partition is the sixth: ``fe_sample[108]`` into ``u_group3/grp_sample[12]`` with 0.097, then three more bits of
that byte and ``fe_sample[12]`` into ``u_group0``.

Partition, func and mbist, slow corner:

.. code-block:: text

   0.758  g_lane[2].u_lane.g_track[0].u_horner.y[0]$_DFF_PN0_
          -> g_lane[2].u_lane.g_track[0].u_correlator.correlation_i[19]$_DFFE_PN0P_/D
          launch clock 1.546, data 5.303 through 22 cells
            0.424 _28831_/Y (sg13g2_nand2_1)
            0.423 rebuffer1225/X (sg13g2_buf_1)
            0.353 g_lane[2].u_lane.g_track[0].u_horner.y[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
          capture clock 1.413 at ...u_correlator.correlation_i[19]$_DFFE_PN0P_/CLK, library check -0.365,
          uncertainty -0.200, CRPR 0.094
   0.771  u_results.out_i[19]$_DFFE_PN0P_ -> res_i[19]
          launch clock 1.524, data 1.710 through 2 cells
            1.185 u_results.out_i[19]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)     (192 fF, slew 1.21)
            0.524 output772/X (sg13g2_buf_1)
          capture clock 1.539 at u_results.result_i[0][0][6]$_DFFE_PN0P_/CLK, output delay -4.000
   0.812  u_results.out_i[2]$_DFFE_PN0P_ -> res_i[2]
          launch clock 1.531, data 1.661 through 2 cells
            1.141 u_results.out_i[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
            0.519 output774/X (sg13g2_buf_1)

Partition, shift, slow corner:

.. code-block:: text

   14.480  lane_enable_q[2]$_DFF_PN0_ -> test_scan_out[4]
           launch clock 1.540, data 1.318: Q 0.804, scan_out_gate_4 (sg13g2_and2_1) 0.316, output808 0.198
           output delay -24.000
   14.566  g_track[3].u_memory.read_word[31]$_DFF_PN0_ -> test_scan_out[5]
           launch clock 1.505, data 1.268: Q 0.755, scan_out_gate_5 0.308, output809 0.203
   14.724  pass_rate_q[57]$_DFF_PN0_ -> test_scan_out[2]
           launch clock 1.510, data 1.104: Q 0.540, output806 0.321, scan_out_gate_2 0.237

Partition, every mode, fast corner:

.. code-block:: text

   0.091  g_track[2].u_memory.pack_word[29]$_DFF_PN0_ -> g_track[2].u_memory.u_sram.u_sram/A_DIN[29]
          launch clock 0.560, data 0.375 through 4 cells
            0.139 ...pack_word[29]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
            0.124 hold4960/X (sg13g2_dlygate4sd2_1)
            0.069 rebuffer1420/X (sg13g2_buf_1)
          capture clock 0.488 at g_track[2].u_memory.u_sram.u_sram/A_CLK, library check 0.344,
          uncertainty 0.050, CRPR -0.038
   0.095  g_track[1].u_memory.pack_word[24]$_DFF_PN0_ -> ...u_sram/A_DIN[24]   launch 0.578, data 0.360,
          capture 0.485, library check 0.346
   0.104  g_track[0].u_memory.pack_word[19]$_DFF_PN0_ -> ...u_sram/A_DIN[19]   launch 0.574, data 0.362,
          capture 0.480, library check 0.340

The SRAM's clock comes 72 to 94 ps ahead of the packing registers' (the tree's lead for the macro's read
path), which helps hold here; what is left is the macro's own 0.34 ns hold at its data pins.

Top, func and mbist, slow corner. The rate fit's registers sit behind ``u_rate_fit.u_clock_gate`` and five more
levels of gated tree, so they are clocked at 2.630 against 1.552 at the phase advance. The same 1.08 ns of skew
lies under all three paths:

.. code-block:: text

   0.561  u_rate_fit.rate[1]$_DFFE_PP0P_ -> u_phase_advance.remainder[9]$_DFFE_PP0P_/D
          launch clock 2.630, data 4.550 through 33 cells
            0.413 u_rate_fit.rate[1]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
            0.230 _37753_/X (sg13g2_a21o_2)
            0.226 _37731_/Y (sg13g2_a22oi_1)
          capture clock 1.552 at u_phase_advance.remainder[9]$_DFFE_PP0P_/CLK, library check -0.346,
          uncertainty -0.200, CRPR 0.069
   0.579  u_rate_fit.rate[1]$_DFFE_PP0P_ -> u_phase_advance.remainder[17]$_DFFE_PP0P_/D   data 4.523
   0.596  u_rate_fit.rate[1]$_DFFE_PP0P_ -> u_phase_advance.remainder[11]$_DFFE_PP0P_/D   data 4.518

Top, shift, slow corner:

.. code-block:: text

   4.337   u_control.u_tap.test_tdo$_DFF_NP0_ -> test_tdo
           launch clock 0.669 after the falling edge, data 0.490: Q 0.262, output924 (sg13g2_buf_2) 0.220
           capture clock 0.697 at u_control.u_tap.state[1]$_DFF_PP0_/CLK, output delay -20.000
   17.016  test_scan_in[14] -> u_group2/test_scan_in[2]
           launch clock 1.768, input delay 20.000, data 1.791: rebuffer1260 0.934, input837 0.693
           capture clock 0.462 at u_group2/clk_core, library check 0.314
   17.078  test_scan_in[16] -> u_group2/test_scan_in[4]   data 1.784, library check 0.368

Top, every mode, fast corner:

.. code-block:: text

   0.071  u_control.u_tap.u_reset.stage1$_DFF_PN0_ -> u_control.u_tap.u_reset.stage2$_DFF_PN0_/D
          launch clock 0.263, data 0.102 (Q of sg13g2_dfrbpq_1, no cell between)
          capture clock 0.290, library check -0.021, uncertainty 0.050, CRPR -0.025
   0.073  u_control.u_tap.u_acknowledge.stage1$_DFF_PP1_ -> ...u_acknowledge.stage2$_DFF_PP1_/D
   0.074  u_control.u_tap.u_done.stage1$_DFF_PP0_ -> ...u_done.stage2$_DFF_PP0_/D

The top's paths into the partitions end at the partition's timing view, since sign-off times a hardened block
by its Liberty (it printed so). Flat timing of the same path is in the next section.

The top's hold margin at the fast corner
----------------------------------------

The README's known weaknesses and the record of the own checks compare 44.4 ps in the flow's timing of the
fast corner alone
(``scripts/corner_slack.tcl``) with 71 ps at sign-off and in flat timing, both on ``fe_sample`` into
``u_group3/grp_sample[12]``. The two figures belong to different paths. The 71.2 ps of sign-off and of flat
timing is the TAP synchronizer above, which the flow's timing gives 71.8 ps. Sign-off gives the
``fe_sample[108]`` path 97.2 ps and flat timing 125.5 ps, so the gap on that path is 52.8 ps, not 27.

Note also that sign-off does not read the partitions' netlists: it times the top against the same
``acq_group_fast.lib`` as the flow, with its own extraction. Only flat timing reads the netlists.

.. list-table:: ``fe_sample[108]`` into ``u_group3``, hold at the fast corner, func mode (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Piece
     - Flow's corner timing
     - Sign-off
     - Flat
   * - Register that the ``fe_`` budget counts from
     - ``u_control.u_config.copy_index[0]``
     - ``spare_group3_flop_0``
     - ``u_group0/g_track[0].u_memory.address[1]``
   * - Launch: that register's clock latency
     - 0.673
     - 0.728
     - 0.762
   * - Data, port to the partition's pin
     - 0.058
     - 0.059
     - 0.057
   * - Data, pin to the capture register's D
     - in the view
     - in the view
     - 0.093 (``input714``, ``hold5049``)
   * - Capture clock at the partition's clock pin
     - 0.260
     - 0.260
     - 0.246 at the top's leaf buffer
   * - Capture clock, on to ``sample_q[12]``
     - in the view
     - in the view
     - 0.585 from the leaf buffer
   * - Hold at the pin (view) or at the register
     - 0.377
     - 0.379
     - -0.094
   * - Uncertainty
     - 0.050
     - 0.050
     - 0.050
   * - Required time at the partition's pin
     - 0.687
     - 0.689
     - 0.694 (0.787 at D, less 0.093)
   * - Slack
     - 0.044
     - 0.097
     - 0.126

The required time at the partition's pin hardly moves. The gap lies on the launch side, in which register the
``fe_`` budget is counted from. The constraints take the register whose clock arrival lies nearest the mean
(``at_mean_arrival``), and that choice is made when the SDC is read. ``scripts/corner_slack.tcl`` reads the SDC
before the SPEF, so it picks the register nearest the mean of an unloaded tree. Once the parasitics are in,
that register (``copy_index[0]``) is clocked 66 ps ahead of the one nearest the real mean. Sign-off and flat
timing read the SPEF first. Flat timing counts the partitions' registers in the mean as well, which moves its
reference 34 ps later again.

Each factor was taken out alone, one session a step, all at the fast corner, on the top's ``6_final.odb`` or
sign-off's netlists:

.. list-table:: The path's hold slack, one change at a time
   :header-rows: 1
   :widths: 60 14 14

   * - Session
     - Slack (ps)
     - Change (ps)
   * - Flow's timing as ``scripts/corner_slack.tcl`` does it: flow's SPEF, SDC read first, flow mode
     - 44.4
     -
   * - The same in func mode
     - 44.4
     - 0.0
   * - SPEF read before the SDC (and again after it), flow mode
     - 110.2
     - +65.8
   * - Sign-off's fast SPEF (min RC) in place of the flow's, func mode
     - 97.2
     - -13.0
   * - OpenROAD on sign-off's own database and SPEF (sign-off's figure)
     - 97.2
     - 0.0
   * - Flat, counted from sign-off's register ``spare_group3_flop_0``
     - 91.1
     - -6.1
   * - Flat, counted from its own mean (``check-flat-timing``'s setup)
     - 125.5
     - +34.4
   * - For reference: flat, counted from ``copy_index[0]``
     - 31.3
     -
   * - For reference: the flow's saved ``6_final.sdc`` (``spare_margin_flop_0``), fast corner alone
     - -22.4
     -

The last row matters for the flow's own repair. The flow picks its reference once, when its clock-tree hook
reads the SDC with both corners loaded, and keeps it in every later SDC. That register
(``spare_margin_flop_0``) is clocked at 0.606 at the fast corner, 122 ps ahead of sign-off's. The flow's final
report gives the same -22.4 ps with both corners loaded. So this miss does not come from loading two corners
at once, as the record of the own checks explains it (Own checks of the release layouts, section Slack at
each corner in a session of its own). The fast corner alone shows it too, once the flow's saved
constraints are read.

The partition's fast view holds fast-corner figures. It was written in a session that read only the fast
Liberty files (``build/acq_group/views_fast.log``), and its header carries 1.32 V and -40 C:

.. list-table:: ``acq_group`` views, first table entry (ns)
   :header-rows: 1

   * - Figure
     - fast
     - typ
     - slow
   * - ``res_best`` clock to output (``cell_rise``)
     - 0.834
     - 1.234
     - 1.917
   * - ``grp_sample[12]`` hold (``rise_constraint``)
     - 0.361
     - 0.532
     - 0.807
   * - ``clk_core`` ``min_clock_tree_path``
     - 0.405
     - 0.595
     - 0.915

Flat timing agrees with the fast view to 6.1 ps on this path, once both count from the same register. The
view is the optimistic side, since it was written from the flow's own extraction.

Which figure is nearer the truth
--------------------------------

Sign-off's 97.2 ps is nearer than the flow's 44.4 ps. Sign-off reads the parasitics before the SDC, so the
budget's reference is chosen on the extracted tree, and it uses the fast corner's min-RC extraction. Its only
approximation on this path is the partition's view, 6.1 ps optimistic against the netlist. The flow's check
counts the budget from a register chosen on an unloaded tree, 66 ps early, and that outweighs the 13 ps by
which its own extraction is optimistic. The physical margin of the path depends on which register's clock the
front end is held to. Against the top's mean, as the port budget is written and signed off, the path has about
91 ps (flat, from sign-off's register). Counted from the mean of every register of the block, it has 125 ps.

Recommendation on the top's hold margin
---------------------------------------

No change is needed for the ``fe_`` paths. The flow repairs them against a reference 122 ps earlier than
sign-off's, so it over-repairs them, and the top's smallest sign-off slack (71.2 ps, the TAP synchronizers) is
timed by the flow within 0.6 ps.

The flow is optimistic elsewhere, though. Every hold endpoint of the top was compared, the flow's
``6_final.odb`` and SPEF in func mode with the SPEF read first against sign-off's ``sta.tsv``. Of 4,531
endpoints with less than 0.2 ns at sign-off, the flow gave 214 more than 20 ps too much and 22 more than 40 ps,
up to 79.0 ps (``u_rate_fit.rate[4]`` scan data, 203.2 ps in the flow's SPEF against 124.2 ps at sign-off). On
those paths the launching register drives a long net. The flow's extraction puts 168 fF on it and sign-off's
fast corner 132 fF, so the clock-to-output in the flow is 59 ps slower. With a hold margin of 0.05 ns, an
endpoint repaired exactly to the margin on such a net could end near -29 ps at sign-off. No endpoint does so
today: the least sign-off slack among those 22 is 124 ps.

The recommendation is to raise ``HOLD_SLACK_MARGIN`` of the top to 0.10 ns, the partition's value, at its next
rebuild. That covers the largest optimism measured with 21 ps left. Two faults in the flow's timing deserve
mending as well, since either one makes its hold figures unreliable. ``scripts/corner_slack.tcl`` should read
the SPEF before the SDC, and the flow's repair keeps the budget reference picked at the clock tree stage, 122 ps early at the fast
corner. This
comparison was made against the flow's final extraction, not against the estimates that its repair uses at
the clock tree and global route stages. Those estimates were not compared.

What was changed after this record
----------------------------------

``scripts/corner_slack.tcl`` now reads the SPEF before the SDC and again after it. On the rebuilt layouts of
commit ``87d69f4`` (the partitions' pattern reset and the supply taps at the die edge), ``make
check-flow-engine`` with the mended script gave 116.1 ps of setup slack at the slow corner and 72.4 ps of hold
at the fast corner; the script as it was gave 151.7 ps and 72.4 ps on the same layout.

The larger hold margin was tried on the same layout, with ``HOLD_SLACK_MARGIN = 0.10`` as the only change
(run ``hold_margin_1``, the top's flow from synthesis to GDS and ``make check-flow-engine``):

.. list-table:: The top's flow with each hold margin, layout of commit ``87d69f4``
   :header-rows: 1

   * - Margin
     - Hold buffers at the clock tree stage
     - Setup, slow corner alone
     - Hold, fast corner alone
   * - 0.05 ns (kept)
     - 666
     - 116.1 ps
     - 72.4 ps
   * - 0.10 ns
     - 708
     - -30.7 ps, one endpoint
     - 100.3 ps

At 0.10 ns the flow's own check misses setup on ``u_group1/test_scan_en``, whose flow-mode budget of 2.0 ns
the added buffers exceed; the sign-off modes hold that pin constant or give it 24 ns, but the flow's check,
which CI runs, would fail. The margin therefore stays at 0.05 ns. The endpoints on which the flow's extraction
is optimistic are judged at every full sign-off run, which times them with its own extraction, and the flow's
budget reference chosen at the clock tree stage is left as it is; both are listed as weaknesses in the README.

How the sessions were run
-------------------------

``scripts/corner_slack.tcl`` was run as ``make check-flow-engine`` runs it, with two threads and its log in
``build/h_paths/flow/corner_fast.log``, since the make target's logs were absent. It gave 44.4 ps. It was not
run through make, to leave the shared build folder's logs as they were. The other sessions used a scratch
script in ``build/h_paths/probe``, each with one corner, on the router's timer (``PNR_EXE``, two threads), or
OpenROAD for sign-off's own database. The script read the flow's ``6_final.odb`` or both levels' sign-off
netlists (``layout/final.v``) linked as ``acq_engine``. It read the top's SPEF, and in flat sessions each
partition's with ``read_spef -path u_groupN``, and ``constraints/acq_engine.sdc`` with
``::clock_tree_built`` set and clocks propagated. It then ran ``report_checks -path_delay min -from
fe_sample[108] -format full_clock_expanded`` and ``report_checks -path_delay min -group_path_count 3 -format
full_clock_expanded``. For the fixed-reference rows, ``set_input_delay 0.0 -min -clock clk_core
-reference_pin`` was given again on ``fe_sample[108]`` before the SPEF. For the row of the flow's saved
constraints, a copy of ``6_final.sdc`` was read with its driving cells' library renamed to the fast one. The
endpoint comparison came from ``report_checks -path_delay min -group_path_count 200000 -endpoint_path_count 1
-format end``.

What failed or was not checked
------------------------------

* ``paths_engine_1`` failed its exceptions check on the constraints file that changed during the run. It is
  replaced by ``paths_engine_2`` and not counted.
* The worst paths come from sign-off's reports, which hold five paths a path group. The ranking across groups
  is complete for three paths a check, since every group's worst five are in them.
* Flat timing was run for the fast corner in func mode only. Its slow corner and the other modes were not
  repeated here.
* The partition's own flow figure at the fast corner (114.4 ps in the record of the own checks, against
  91.0 ps at sign-off) was not traced.
* ``scripts/worst_paths.tcl`` was seen to fail on bad input. With an empty folder it stopped on ``missing
  .../timing/func/slow_1p08V_125C/setup.rpt``, and with a setup report cut to 20,000 bytes on ``no slack in
  path to u_results.result_i[3][1][10]$_DFFE_PN0P_``. Both exited 1.
