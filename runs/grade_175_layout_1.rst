Speed grade layouts at 5.714 ns
===============================

The 175 MHz speed grade was laid out at both levels several times on 2026-12-23 before its sign-off runs
(``group_175_signoff_1``, ``engine_175_signoff_1``). Each trial ran the flow to GDS in two to three minutes a
level; the partition's trials were judged by sign-off's ``--only timing`` and the top's as well. The records
below give what each trial showed and what followed.

Release 1.1's RTL at 5.714 ns
-----------------------------

The first trial synthesized and laid out release 1.1's RTL, unchanged, with the speed grade's constraints
(split re-derived) and the SRAM clocks moved 0.6 ns ahead of their read flops. Synthesis at 5.714 ns estimated
the partition 0.02 ns short on the SRAM read and the top 0.11 ns over. At placement, with ideal clocks, the
partition's only misses were the 128 SRAM read endpoints (-0.223 ns), which the early SRAM clock is for.

.. code-block:: text

   acq_group_175  setup 0.24693 ns  hold 0.0947 ns   (sign-off, --only timing)
   acq_engine_175 setup 0.18912 ns  hold 0.072271 ns (sign-off, --only timing)

So the logic met 5.714 ns with repair at the new clock and no RTL change; the lanes' worst endpoint went from
0.661 ns at 6.666 ns to 0.247 ns at 5.714 ns. The partition's recovery from ``rst_core_n`` was 0.409 ns,
through 20 buffers that repair had strung on the reset net.

Reset tree and balanced clock gates
-----------------------------------

The partition's reset tree (``flow/scripts/reset_tree.tcl``) first used ``sg13g2_buf_8`` at every level and
missed its 1.75 ns target, which stopped the flow:

.. code-block:: text

   [INFO FLW-0964] reset_tree: 648 buffers in 4 levels, insertion 1.880 ns to g_lane\[2\]...y\[7\]$_DFF_PN0_/RESET_B, target 1.750 ns
   [ERROR FLW-0965] reset_tree: insertion 1.880 ns is over the target of 1.750 ns

The two upper levels drive wires of about a millimetre (0.62 and 0.51 ns each). With ``sg13g2_buf_16`` above
the leaves the insertion is 1.690 ns. The tree step also stopped twice on ``STA-0103`` until its timing
queries named the slow scene, since the flow loads two corners.

At the top, moving the CORDIC's and the rate fit's clock gates up the main tree brought their registers'
mean arrival from 2.822 and 2.564 ns to 1.722 and 1.744 ns, against 1.728 ns for the main tree. Setup rose
from 0.189 to 0.307 ns at sign-off, and hold fell to -0.008 ns on two sample pins:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.008074 ns (at least 0), fe_sample[112] to u_group3/grp_sample[16]

Sample pins' hold
-----------------

The sample nets run from a fixed buffer in the west margin to the partition's pin and are held, so repair
cannot buffer them. A post-tree step (``flow/scripts/engine_sample_hold.tcl``) adds a cell to each sample
net whose hold is under 0.07 ns in the flow's estimate. Its first three versions failed:

* ``sg13g2_dlygate4sd1_1``: 79 cells, setup -2.54 ns at the slow corner on those pins, which had 1.67 ns.
* ``sg13g2_buf_1`` placed at the pin: the detailed placer took the cells to the top's column, 2.3 mm east,
  since the partition leaves no row at its pin; setup -2.50 ns.
* ``sg13g2_buf_1`` at a free site beside the sample buffer: the margin's rows are filled with decap from the
  floorplan, so the cells landed past the rows' end and the placement check stopped the flow (``DPL-0033``).

The step now takes out the margin decap beside the sample buffer, places the buffer there and fills the rest
of the decap's sites again. After the SRAM gating of the speed grade went in, the partition's view changed
and one sample pin needed a cell.

Layout mode of ``test_mode``
----------------------------

With the SRAM gating in the partition, the top's flow ended its tree step at -0.627 ns: the path from
``test_mode`` to ``test_scan_out[35]``, a ``clk_pkt`` output, had 2.0 ns in the layout mode once the input
counted from the registers' mean arrival (2.0 ns) and the scan output kept 1.7 ns outside. The speed grade's
layout mode now times ``test_mode`` and ``test_mbist`` from the clock's source edge, and the tree step ended
at +0.278 ns setup and +0.055 ns hold. Sign-off's modes hold both pins constant, so they do not see the
change.

.. list-table:: Trials, sign-off's ``--only timing`` (ns)
   :header-rows: 1

   * - Trial
     - Partition setup, hold
     - Top setup, hold
   * - Release 1.1's RTL, SRAM lead 0.6
     - 0.247, 0.095
     - 0.189, 0.072
   * - Reset tree, gates balanced
     - 0.260, 0.058
     - 0.307, -0.008
   * - Sample hold cells, SRAM gating, ``test_mode`` from the source edge (sign-off runs)
     - 0.181, 0.068
     - see ``engine_175_signoff_1``

Sign-off runs
-------------

``group_175_signoff_1`` and ``engine_175_signoff_1`` judged the layouts made at ``2ef62d9`` with every check
(``--record``, not the release bars):

.. code-block:: text

   SIGNOFF PASS acq_group_175: 31 passed; not applicable: rebuilt, levels, record
   FAIL  mutants      1 of 2 items passed, 1011 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF FAIL acq_engine_175 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, record

A first full run of the top (``engine_175_signoff_0``, outside ``build/signoff``) failed ``lvs``, since the
partition had no passing run at ``build/signoff/acq_group_175`` for the top's level check to read; its log
ends after ``gatesim`` with no verdict, so its other checks are not known. Its fault patch still named release
1.1's wrapper lines, which would have failed ``faults``; the patch was made again on the speed grade's
wrapper before the recorded runs.

The top's survivors are 4, 6, 9, 17 and 24. Each was run again with sign-off's compiled bench on every bench
run with seeds 1 to 4, and none was caught, so other seeds of the locked bench do not answer them.

.. list-table:: Sign-off figures (ns, mW, %)
   :header-rows: 1

   * - Figure
     - ``group_175_signoff_1``
     - ``engine_175_signoff_1``
   * - Setup, hold
     - 0.181, 0.068
     - 0.434, 0.041
   * - Power
     - 50.57
     - 258.38
   * - Static drop VDD, VSS
     - 0.106, 0.090
     - 1.150, 1.033
   * - Utilization
     - 67.8
     - 88.4
