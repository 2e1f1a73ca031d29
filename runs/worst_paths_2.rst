Worst paths of release 1.0
==========================

The timing reports of the two sign-off runs of ``release_1_0`` (``group_release_1`` and ``engine_release_1``,
commit ``2004c7f``) were read by ``scripts/worst_paths.tcl build/signoff/acq_group`` and
``scripts/worst_paths.tcl build/signoff/acq_engine``. The script ranks the paths of all clock groups in each
mode's setup report at the slow corner and hold report at the fast corner, and lists recovery and removal (the
asynchronous group) apart. Sign-off writes five paths a path group, one an endpoint. The excerpts below are the
script's lines, shortened where paths repeat; all figures are in ns. No layout or setting was changed for this
reading.

In both levels mbist gives exactly the paths and slacks of func, and shift gives the hold paths of func with the
same slacks, since hold does not depend on the period. The first record of worst paths
(``runs/worst_paths_1.rst``) was made on the layouts of ``1dfe7ab``, before the pattern reset, the supply
taps and the port buffers at their pins changed the layouts; its analysis of the flow's hold margin against
sign-off's still describes the flow. The partition's paths are those of the run ``release_rc_1`` at
``64fecf1`` as well, since its layout did not change; the top's paths there are given at the end.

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
     - 0.656, 0.661, 0.662
     - ``u_results.stream_active`` into the result stream's output register ``out_i[0]`` through 19 cells,
       then Horner outputs into the correlators' 20-bit add-subtract (27 and 29 cells), which the
       architecture does in one cycle
   * - ``acq_group``
     - shift
     - setup, slow
     - 14.368, 14.548, 14.672
     - Scan outputs through the ``test_mode`` AND gates against the 24 ns shift budget
   * - ``acq_group``
     - all three
     - hold, fast
     - 0.081, 0.082, 0.082
     - BIST write data (``A_BIST_DIN``) from ``u_march.bist_data`` into one SRAM: the macro's input hold of
       0.30 ns at its BIST clock
   * - ``acq_engine``
     - func, mbist
     - setup, slow
     - 0.324, 0.328, 0.335
     - ``u_rate_fit.rate`` into ``u_phase_advance.remainder``: 33 cells of arithmetic, launched 1.22 ns
       after the capture register's clock, behind the rate fit's clock gate
   * - ``acq_engine``
     - shift
     - setup, slow
     - 4.339, 17.114, 17.140
     - ``test_tdo`` from the falling TAP edge against the 20 ns outside budget; scan inputs into ``u_group3``
       and ``u_group2`` against 20 ns, with about 1.4 ns of buffers on the way from the port buffer at the
       pin
   * - ``acq_engine``
     - all three
     - hold, fast
     - 0.066, 0.071, 0.072
     - The TAP's two-stage synchronizers (done, acknowledge, reset), ``stage1`` straight into ``stage2``: clock
       skew of 35 ps and the 50 ps uncertainty on a path with no cell

Recovery and removal lie further off: partition recovery 0.907 and removal 0.142 from ``rst_core_n``; top
recovery 2.308 and removal 0.154 from ``u_reset_sync_core.stage2``.

At the top, no path from an ``fe_sample`` pin is among the five worst hold paths of ``clk_core`` at the fast
corner in func, the fifth of which has 0.108 ns (``u_score_unit.tag_total[2]`` into
``u_score_table.entry_last``), so every ``fe_sample`` path has at least 0.108 ns of hold margin in
``engine_release_1``. The worst ``clk_core`` hold path is ``u_control.u_config.working_rate[190]`` into
``working_rate[214]`` with 0.093.

Partition, func and mbist, slow corner:

.. code-block:: text

   0.656  u_results.stream_active$_DFFE_PN0P_ -> u_results.out_i[0]$_DFFE_PN0P_/D
          launch clock 1.583, data 5.277 through 19 cells
            0.538 u_results.stream_active$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
            0.437 _25858_/Y (sg13g2_nand4_1)
            0.379 rebuffer2126/X (sg13g2_buf_1)
          capture clock 1.438 at u_results.out_i[0]$_DFFE_PN0P_/CLK, library check -0.461,
          uncertainty -0.200, CRPR 0.072
   0.661  g_lane[3].u_lane.g_track[2].u_horner.y_i_bit$_DFF_PN0_
          -> g_lane[3].u_lane.g_track[2].u_correlator.correlation_i[19]$_DFFE_PN0P_/D
          launch clock 1.614, data 5.364 through 27 cells
          capture clock 1.422, library check -0.347, uncertainty -0.200, CRPR 0.097
   0.662  g_lane[1].u_lane.g_track[0].u_horner.y[1]$_DFF_PN0_
          -> g_lane[1].u_lane.g_track[0].u_correlator.correlation_q[19]$_DFFE_PN0P_/D
          launch clock 1.609, data 5.424 through 29 cells
          capture clock 1.452, library check -0.321, uncertainty -0.200, CRPR 0.098

Partition, shift, slow corner:

.. code-block:: text

   14.368  pattern_data_q[7]$_DFF_PN0_ -> test_scan_out[1]
           launch clock 1.540, data 1.479 through 5 cells: Q 0.477, rebuffer926 (sg13g2_inv_2) 0.338,
           scan_out_gate_1 (sg13g2_and2_1) 0.237; output delay -24.000
   14.548  pass_rate_q[37]$_DFF_PN0_ -> test_scan_out[3]      launch 1.573, data 1.266
   14.672  g_track[3].u_memory.read_word[31]$_DFF_PN0_ -> test_scan_out[5]      launch 1.571, data 1.144

Partition, every mode, fast corner:

.. code-block:: text

   0.081  u_march.bist_data$_DFFE_PN0P_ -> g_track[3].u_memory.u_sram.u_sram/A_BIST_DIN[4]
          launch clock 0.622, data 0.331 through 4 cells
            0.139 u_march.bist_data$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
            0.072 rebuffer1594/X (sg13g2_buf_1)
            0.070 rebuffer1569/X (sg13g2_buf_2)
          capture clock 0.560 at g_track[3].u_memory.u_sram.u_sram/A_BIST_CLK, library check 0.296,
          uncertainty 0.050, CRPR -0.034
   0.082  the same to A_BIST_DIN[5]
   0.082  the same to A_BIST_DIN[6]

Top, func and mbist, slow corner. The rate fit's registers sit behind ``u_rate_fit.u_clock_gate`` and more
levels of gated tree, so they are clocked at 2.964 against 1.747 at the phase advance, as on the layout of
``1dfe7ab``:

.. code-block:: text

   0.324  u_rate_fit.rate[0]$_DFFE_PP0P_ -> u_phase_advance.remainder[10]$_DFFE_PP0P_/D
          launch clock 2.964, data 4.630 through 33 cells
            0.390 u_rate_fit.rate[0]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
            0.201 _37773_/X (sg13g2_a21o_1)
            0.200 _37753_/X (sg13g2_a21o_1)
          capture clock 1.747 at u_phase_advance.remainder[10]$_DFFE_PP0P_/CLK, library check -0.342,
          uncertainty -0.200, CRPR 0.047
   0.328  u_rate_fit.rate[1]$_DFFE_PP0P_ -> u_phase_advance.remainder[2]$_DFFE_PP0P_/D   data 4.659
   0.335  u_rate_fit.rate[0]$_DFFE_PP0P_ -> u_phase_advance.remainder[11]$_DFFE_PP0P_/D   data 4.623

The gated subtree is deeper because the tree builder balances the sinks of each clock net, not a gate's
insertion delay. The clock pin of ``u_rate_fit.u_clock_gate`` is one more sink of the main tree and hangs on the
leaf buffer ``clkbuf_leaf_301_clk_core``, which the clock reaches at 1.993 ns, 0.25 ns after the capture
register's leaf. The gate's output net ``_00663_`` gets a tree of its own for the 585 registers behind it, under
the fanout limit of 8: a root buffer, three levels and 75 leaf buffers, 0.78 ns, after the gate's own 0.19 ns.
Every register behind the gate is therefore clocked about 0.97 ns after the main tree's leaves. These figures
are read from the full clock paths of the func setup report at the slow corner of ``engine_release_2``; the
other gated subtrees of the top were not read.

To balance it, the gate's clock pin would have to be fed about 0.97 ns earlier, from the main tree's fifth level
(``clkbuf_5_3__f_clk_core`` at 1.003 ns on this path) instead of a leaf. The tree would need either the gated
subtree's delay given to the gate's pin as its insertion delay when the main tree is built, or the gate placed
on an own trunk ahead of the tree build with its output net listed for a tree of its own. The launch of this
path would then move to about 2.0 ns, for close to 1 ns more setup slack. The hold paths out of the rate fit's
registers would lose as much, and were not timed for such a tree. Release 1.1 keeps release 1.0's tree, since
its ECO changes no clock cell or clock wire.

Top, shift, slow corner:

.. code-block:: text

   4.339   u_control.u_tap.test_tdo$_DFF_NP0_ -> test_tdo
           launch clock 0.847, data 0.451 through 2 cells: Q 0.263, output929 (sg13g2_buf_1) 0.188
           output delay -20.000, uncertainty -0.200
   17.114  test_scan_in[19] -> u_group3/test_scan_in[1]
           launch clock 2.042, input delay 20.000, data 1.494: rebuffer1267 0.827, input847 0.516
           capture clock 0.647 at u_group3/clk_core, library check 0.204
   17.140  test_scan_in[15] -> u_group2/test_scan_in[3]      data 1.510, library check 0.248

Top, every mode, fast corner:

.. code-block:: text

   0.066  u_control.u_tap.u_done.stage1$_DFF_PP0_ -> u_control.u_tap.u_done.stage2$_DFF_PP0_/D
          launch clock 0.316, data 0.106 (Q of sg13g2_dfrbpq_1, no cell between)
          capture clock 0.351, library check -0.022, uncertainty 0.050, CRPR -0.022
   0.071  u_control.u_tap.u_acknowledge.stage1$_DFF_PP1_ -> ...u_acknowledge.stage2$_DFF_PP1_/D
   0.072  u_control.u_tap.u_reset.stage1$_DFF_PN0_ -> ...u_reset.stage2$_DFF_PN0_/D

The top's paths into the partitions end at the partition's timing view, since sign-off times a hardened block by
its Liberty. ``check-flat-timing`` in the same run timed the top with the partitions' netlists and gave the
same worst slacks, 0.324 and 0.066.

The top at ``64fecf1`` (run ``release_rc_1``)
---------------------------------------------

Before the port buffers were placed at their pins, the top's worst setup path at the slow corner was
``u_rate_fit.step[1]`` into ``u_rate_fit.rate_read[5]`` with 0.391 ns, through 21 cells of which three hold
delay cells (``sg13g2_dlygate4sd3_1``, 1.92 ns) and six repair buffers (1.75 ns); the capture register was
clocked 0.75 ns after the launch register. The hold paths were the same TAP synchronizers with 0.065, 0.068
and 0.074 ns, and the shift paths 4.349, 16.877 and 16.945 ns.
