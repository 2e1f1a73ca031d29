150 MHz top: gated subtrees balanced, and the hand-off port budgets' reference register
=======================================================================================

Run ``release_1_2_1`` failed ``handoff-check`` on the 150 MHz top laid out by the flow from the fixed RTL. The
hand-off constraints are one file a mode, so each clock's port budgets count from one reference register for
all three corners, the register nearest the mean arrival at all three at once. The project's constraints take
the register nearest the mean at the one corner of each session. For ``clk_core`` the two stood 51.6 ps apart
at the fast corner, and 822 port hold slacks of the hand-off file read 47 to 52 ps below the project's, against
the check's 13.3 ps tolerance.

Cause
-----

The CORDIC and the rate fit sit behind clock gates that hang on leaves of the main tree and drive trees of their
own. The speed grade's top moves each gate's clock pin up the main tree after the tree is built
(``engine_gate_balance.tcl``); the 150 MHz top, laid out by the flow for the first time in release 1.2, did not.
Its 1,878 registers behind the two gates were clocked about 1.0 ns after the other 5,600 at the slow corner, and
the mean arrival of all of them lay in the gap between the two groups. No register was near the mean: the
nearest lay 204.8 ps from it at slow, 108.3 ps at typical and 40.2 ps at fast, and a different register was
nearest at each corner. The hand-off file's choice (``u_score_unit.part_low[3][8]``, nearest at slow) lay 89 ps
from the fast mean, the project's fast choice (``spare_group3_flop_0``) 40 ps. Release 1.1's layout happened to
give one register within 1.8 ps at every corner.

Arrivals of ``clk_core`` at the top's registers, from one timer session a corner on the final netlist with
the hand-off parasitics (OpenSTA, the partitions by their views), offset of each group's mean from the mean of
all registers:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, slow / typical / fast (ps)
     - ``release_1_2_1`` (``ee855e2``)
     - ``engine_balance_1`` (``5eca551``)
   * - Spread of all registers (standard deviation)
     - 466.5 / 292.8 / 193.0
     - 51.9 / 30.7 / 20.4
   * - CORDIC's registers (1,281)
     - +785.5 / +492.5 / +322.3
     - -20.1 / -8.9 / -9.9
   * - Rate fit's registers (597)
     - +731.7 / +459.7 / +307.9
     - -111.6 / -64.9 / -40.6
   * - Score unit's registers (1,239)
     - -249.3 / -160.9 / -109.5
     - +20.4 / +6.4 / +1.1
   * - Nearest register to the mean at all three corners at once
     - 204.8
     - 0.8

Fix
---

The 150 MHz top now runs the same gate balance before repair (``flow/scripts/engine_cts_balance.tcl``,
``5eca551``). The flow's log of run ``engine_balance_1`` (``make engine-final`` at ``5eca551``)::

   gate_balance: 5646 registers on the main tree of clk_core, mean arrival 1.914 ns
   gate_balance: u_cordic.u_clock_gate.u_cell (1188 registers) on clknet_2_0_0_clk_core, gate clock 1.881 ns before and 0.695 ns now, registers' mean arrival 3.148 ns before and 2.062 ns now
   gate_balance: u_rate_fit.u_clock_gate.u_cell (585 registers) on clknet_2_0_0_clk_core, gate clock 1.958 ns before and 0.741 ns now, registers' mean arrival 3.065 ns before and 1.909 ns now

The same run then built the hand-off views (``make handoff``) and ran the hand-off timing check
(``make handoff-check-timing``) against ``release_1_2_1``'s sign-off report, since the new layout's sign-off had
not yet run. Its rows against that report compare two layouts and fail (func and mbist setup at slow and
fast); the rows that compare the two constraint files on the new layout pass::

   reference func slow clk_core: hand-off u_score_table.scores[29][22]$_DFFE_PP0P_/CLK, project u_score_unit.pair[1][29]$_DFF_PP0_/CLK, arrival 0.0 ps apart
   reference func typ clk_core: hand-off u_score_table.scores[29][22]$_DFFE_PP0P_/CLK, project u_cordic.y[5][8]$_DFF_PP0_/CLK, arrival 0.4 ps apart
   reference func fast clk_core: hand-off u_score_table.scores[29][22]$_DFFE_PP0P_/CLK, project u_score_unit.square[7][11]$_DFF_PP0_/CLK, arrival 1.5 ps apart
   ports: 9540 port slacks against the project's constraints, worst difference -1.5 ps shift fast port_setup fe_sample[116]

.. list-table:: Hand-off check, 150 MHz top
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``release_1_2_1``
     - ``engine_balance_1``
   * - ``clk_core`` reference registers apart, fast corner
     - 51.6 ps
     - 1.5 ps
   * - Worst port slack difference of the two files (tolerance 13.3 ps)
     - 47 to 52 ps at 822 ports
     - 1.5 ps
   * - ``fe_sample[0]`` hold at fast, hand-off / project file
     - 0.1426 / 0.1892 ns
     - 0.1477 / 0.1464 ns
   * - Setup at slow with the project's constraints (the check's timer)
     - 0.5784 ns
     - 0.8572 ns
   * - Hold at fast with the project's constraints (the check's timer)
     - 0.0727 ns
     - 0.0728 ns

Setup at slow gained 0.28 ns, since the worst path of ``release_1_2_1`` ran from the CORDIC's late registers into
the load unit. The flow's own final report gives 0.80 ns of setup and no negative slack. A sign-off run of
this layout (``signoff/acq_engine.toml``, not by the release bars) was stopped after 26 checks, to free the
cores for the release run. Slack (69 items), clocks (33, with every port register's skew), frozen, gatesim and
ir passed, and lvs failed on one item, ``inside/acq_group``, since this build folder held no sign-off of the
partition. The drc, mutants, faults and record checks had not run. The release run that judges this layout is
recorded in ``runs/release_2_0.rst``.
