Release 1.1
===========

Release 1.1 is declared at commit ``8f6b9a4``, from run ``release_1_1``: ``make signoff SIGNOFF_RELEASE=--release
SIGNOFF_JOBS=10`` at that commit, started at 07:31 on 2026-12-23 on an empty build folder in a clean work tree.
It rebuilt both levels of release 1.0 to GDS, showed them to be release 1.0's, made the ECO on the top, judged
both levels by the sign-off command's release bars, ran every project check on the final layouts and built and
checked the hand-off views. All 19 steps passed, with SIGNOFF PASS at both levels.

The change is one rule of the interface specification (section Clocks, resets and modes): while ``test_mode``
is high, ``trk_load``, ``pkt_rx_ready`` and ``pkt_tx_valid`` are held low. In release 1.0 the three ports
followed the load unit's and the link side's flip-flops, which shift scan data in scan shift.

.. list-table:: Steps of ``release_1_1``
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``group-final``, ``engine-final``
     - release 1.0's layout of both levels to GDS from synthesis
     - 70 s, 114 s
   * - ``engine-eco``
     - the base shown to be release 1.0's (eight checksums), the edit on three spare groups, 18 nets routed
       with the router's rule check of the whole layout clean, the final report, GDS and pictures
     - 68 s
   * - ``eco-synth``
     - the patched RTL's top synthesized, 42,175 cells
     - 7 s
   * - ``check-eco-masks``
     - only Metal2, Via1, Via2 and Metal3 (with the fill of Metal2 and Metal3) differ from release 1.0's GDS
     - 195 s
   * - ``equiv-engine``
     - the top's final netlist EQUIVALENT to the patched RTL (exit 0)
     - 60 s
   * - ``signoff-run-group`` (``group_release_3``)
     - SIGNOFF PASS acq_group: 31 passed; not applicable: frozen, rebuilt, levels
     - 481 s, 10 jobs
   * - ``signoff-run-engine`` (``engine_eco_release_1``)
     - SIGNOFF PASS acq_engine_eco: 33 passed; not applicable: rebuilt
     - 1,740 s, 10 jobs
   * - ``check-xprop``
     - no control output unknown after reset
     - 0 s
   * - ``check-scan-group-final``, ``check-scan-engine-final``
     - 6 and 36 chains shifted through with no mismatch, and the top's three ports held low throughout
     - 26 s, 130 s
   * - ``check-bist-final``
     - ``test=bist`` passes on the final netlists of both levels, on all sixteen SRAMs
     - 244 s
   * - ``check-targets-group``, ``check-targets-engine``
     - 13 and 17 passed
     - 18 s, 145 s
   * - ``check-flat-timing``
     - 12 passed
     - 21 s
   * - ``check-antenna-group``, ``check-antenna-engine``
     - 0 violations at each level
     - 408 s, 1,101 s
   * - ``handoff``
     - every view built, 27 files in ``MANIFEST``, commit ``8f6b9a4``, tree clean
     - 101 s
   * - ``handoff-check``
     - PASS: LEF, manifest, GDS, slack and port checks
     - 269 s

The whole run took 5,198 s (87 minutes).

Bench and RTL
-------------

The RTL and bench changes are ``eco/test_mode_hold.patch``, applied by ``make eco-source`` to a copy in
``build/eco/src``. The new bench run ``test=test_hold`` raises ``test_mode`` three times during an acquisition,
with READ packets keeping words in flight both ways, and checks the three ports at every edge of their clocks
and at every change while ``test_mode`` is high; after each window the resets bring the engine back to a
checked load and link transfer. On release 1.0's RTL (``rtl/`` with the patched bench, ``scripts/run_bench.sh
test=test_hold``) the run fails:

.. code-block:: text

   BENCH FAIL: 17.388 us pkt_rx_ready 1 with test_mode high, at the rise of test_mode window 1
   BENCH FAIL: 63.847 us test_mode window 1: 4839 cycles or changes with a held port high (trk_load 2, pkt_rx_ready 4515, pkt_tx_valid 322)
   BENCH FAIL: 192.765 us trk_load 1 with test_mode high, at the rise of test_mode window 2
   FAIL test=test_hold (1.2 s, 391.3 us simulated)

On the patched RTL every run passes, in sign-off's bench and in its gate-level runs of both netlists (``engine_eco_release_1``, the same line in all nine runs of ``test_hold``):

.. code-block:: text

   test_mode hold: 3 windows, 16553 clk_core and 11035 clk_pkt edges and 3 output changes checked, 0 violations, 2 windows with trk_rate or trk_phase changed behind the hold

A first version of the run also raised the scan enable and drove random scan data. It passed at RTL, which has
no chains, but failed sign-off's gate-level run of the final netlist: the chains scrambled the load count that
the run reads afterwards, and an SRAM wrapper's assertion (no access in the cycle before the BIST enable
switches) fired inside a partition. The run now keeps the scan enable low; the shift is checked on the final
netlists by ``check-scan-engine-final``, which holds the three ports low through the shift of all 36 chains.
On release 1.0's final netlists that check fails (``trk_load`` high after 3 shifts, ``pkt_rx_ready`` after 7,
``pkt_tx_valid`` after 27, 36 passed and 3 failed). The SRAMs' random accesses in scan shift are listed as a
weakness in the README.

ECO
---

``make engine-eco`` first checks the rebuilt base against run ``release_1_0_2`` (``eco/release_1_0.sha256``
and ``eco/release_1_0_gds.sha256``):

.. code-block:: text

   build/acq_engine/final/acq_engine.def: OK
   build/acq_group/final/acq_group.def: OK
   build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group.lef: OK
   build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group_slow.lib: OK
   build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group_typ.lib: OK
   build/acq_group/results/ihp-sg13g2/acq_group/base/acq_group_fast.lib: OK
   build/acq_engine/final/acq_engine.gds: OK
   build/acq_group/final/acq_group.gds: OK

The GDS files are compared by ``scripts/gds_content_hash.py``, which hashes a GDS with the times of writing in
its BGNLIB and BGNSTR records set to zero: two release runs of 1.0 gave GDS files that differ in those times
alone. The partition is therefore the same as in release 1.0, byte for byte in its DEF and views, and in its
GDS but for the times of writing; no file of the partition is an input of the ECO.

The edit (``eco/edit.tcl``) reads the top's final database. Each port keeps its buffer beside its pin and that
buffer's input net. The buffer's output now feeds a spare NAND, whose other input is ``test_mode`` inverted by
a spare inverter, and the group's other inverter drives the port net, so the port is the buffer's signal and
not ``test_mode``. A group qualifies when its NAND, NOR and inverters are all still tied and its tie wire lies
on Metal1 to Metal3. Of the eight nearest qualifying groups a port, the set with the least distance from the
buffers in all is taken that leaves every cell of the top within 150 um of a group still free. ``test_mode``
is taken from the nearest wire of its own buffer tree, joined at one of that wire's vias on Metal2 or Metal3.

.. list-table:: Spare cells used
   :header-rows: 1

   * - Port
     - Group, distance from the port's buffer
     - Cells and their nets
   * - ``trk_load``
     - ``spare_7_3``, 199 um from ``output930``
     - ``spare_7_3_inv_1`` (A ``net8165``, Y ``eco_trk_load_hold``), ``spare_7_3_nand`` (A
       ``eco_trk_load_buffered``, B ``eco_trk_load_hold``, Y ``eco_trk_load_held_n``), ``spare_7_3_inv_0``
       (A ``eco_trk_load_held_n``, Y ``trk_load``)
   * - ``pkt_rx_ready``
     - ``spare_13_1``, 349 um from ``output875``
     - ``spare_13_1_inv_1`` (A ``net1240``, Y ``eco_pkt_rx_ready_hold``), ``spare_13_1_nand`` (A
       ``eco_pkt_rx_ready_buffered``, B ``eco_pkt_rx_ready_hold``, Y ``eco_pkt_rx_ready_held_n``),
       ``spare_13_1_inv_0`` (A ``eco_pkt_rx_ready_held_n``, Y ``pkt_rx_ready``)
   * - ``pkt_tx_valid``
     - ``spare_13_3``, 368 um from ``output892``
     - ``spare_13_3_inv_1`` (A ``net8369``, Y ``eco_pkt_tx_valid_hold``), ``spare_13_3_nand`` (A
       ``eco_pkt_tx_valid_buffered``, B ``eco_pkt_tx_valid_hold``, Y ``eco_pkt_tx_valid_held_n``),
       ``spare_13_3_inv_0`` (A ``eco_pkt_tx_valid_held_n``, Y ``pkt_tx_valid``)

Every other input of the three groups stays on its tie net, and no other spare cell is touched
(``doc/spares.rst``). The 18 nets that change:

* new: ``eco_<port>_buffered``, ``eco_<port>_hold`` and ``eco_<port>_held_n`` for each of the three ports;
* routed anew: the port nets ``trk_load``, ``pkt_rx_ready`` and ``pkt_tx_valid``, whose driver is now a spare
  inverter, and the tie nets ``spare_7_3_low``, ``spare_13_1_low`` and ``spare_13_3_low``, which lose three
  inputs each;
* a branch added, the old wire kept: the ``test_mode`` nets ``net8165``, ``net1240`` and ``net8369``.

The router moves other nets' wires to make way, so the changed nets are routed in a scratch session
(``eco/route.tcl``) in which every one of the 48,752 other routed nets is fixed special wiring, shape for
shape, and a branch net's old wire is fixed wiring of its own with a pin drawn where the branch joins. Only the
changed nets' wires leave that session; ``eco/splice.py`` puts them into the edited DEF. Fill shapes closer
than 0.45 um to a new wire are removed (208 on Metal2, 190 on Metal3) and no fill is added. The router's rule
check of the whole layout then finds no violation, and ``check-flow-eco`` passes (0 router violations, no
unrouted net, every constraint matched, slack at each corner alone in the flow's mode met).

The final DEF differs from release 1.0's in the NETS statements of those 18 nets and in the FILLS section
alone; the header, COMPONENTS, PINS, BLOCKAGES and SPECIALNETS sections are identical.

.. list-table:: Masks, release 1.0's GDS against release 1.1's (``make check-eco-masks``)
   :header-rows: 1

   * - Layer
     - XOR area
     - Regions
   * - Metal2 (10/0), its fill (10/22)
     - 258.6 um2, 1,297.8 um2
     - 89, 208
   * - Via1 (19/0)
     - 0.6 um2
     - 20
   * - Via2 (29/0)
     - 4.4 um2
     - 121
   * - Metal3 (30/0), its fill (30/22)
     - 306.6 um2, 1,210.0 um2
     - 54, 190
   * - the other 40 layers, Metal1 among them
     - 0
     - 0

Four masks differ: Metal2, Via1, Via2 and Metal3. Metal1's mask is the same, since the new Via1 enclosures lie
inside the cells' Metal1 pins. Sign-off's ``[frozen]`` check compares wire shapes net by net, in which a new
Via1 adds Metal1 shapes, so its frozen layers are Cont and Via3 to TopMetal2.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``acq_group`` (``group_release_3``)
     - ``acq_engine``, release 1.1 (``engine_eco_release_1``)
     - ``acq_engine``, release 1.0 (``engine_release_2``)
   * - Verdict, by the release bars
     - SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, levels
     - SIGNOFF PASS, 33 passed, ``frozen`` among them; not applicable: rebuilt
     - SIGNOFF PASS, 32 passed
   * - Setup slack, slow corner (func, mbist)
     - 0.656 ns
     - 0.324 ns
     - 0.324 ns
   * - Hold slack, fast corner (every mode)
     - 0.081 ns
     - 0.066 ns
     - 0.066 ns
   * - Setup slack, shift, slow corner
     - 14.368 ns
     - 4.339 ns
     - 4.339 ns
   * - Static drop, VDD and VSS (limit)
     - 0.094% and 0.093% (0.3%)
     - 0.949% and 0.914%, 11.39 and 10.97 mV (1.3%)
     - the same
   * - Workload power
     - 42.97 mW
     - 220.74 mW
     - 220.74 mW
   * - Cells at synthesis (limit 46,000 at the top)
     - 29,859
     - 42,175, the patched RTL's
     - 42,240
   * - Wire length
     - 1.578e6 um
     - 2.4447e6 um
     - 2.442e6 um
   * - Frozen comparison with release 1.0's final DEF
     - not applicable
     - ports, clock tree, placement, base layers, pins, pin order, outline and the layers Cont and Via3 to
       TopMetal2 unchanged; 0 cells added, removed, resized or moved; 19 nets rerouted (the ECO's 18, and
       the fill)
     - not applicable
   * - Equivalence (``files.synth``: the patched RTL's synthesis) and the register check
     - pass; 384 of 14,247 compare points left to random cycles
     - pass; 139 of 23,559 compare points left to random cycles
     - pass; 136 of 23,559
   * - Mutants caught, all and control (bars 85% and 70%)
     - 27 of 30 and 17 of 20
     - 26 of 30 and 18 of 20
     - 26 of 30 and 19 of 20
   * - DRC, LVS, antennas
     - clean
     - clean (590 rules and density; 0 opens, shorts or faults at the partitions' edges)
     - clean

The partition's figures are release 1.0's (``group_release_2``), as its layout is. The kit's extra DRC rules
were not run at either level: sign-off leaves them out of a release of over 10,000 cells, and says so in its
notes. The top's mutant draw took one mutant in the new lines (27, ``~test_mode`` inverted in
``pkt_rx_ready``), which ``test=bist_fault`` caught. Its survivors are 3, 8, 17 and 24 of the draw, as in
release 1.0, and 98 and 108 of the control draw. 98 (``rtl/score_unit.sv:66``, ``word_best`` never reset) was
proved equivalent or set aside in release 1.0's runs (``runs/mutants_3.rst``); in release 1.1's draws the
check neither proved it nor set it aside, and no bench run tells it apart.

Slack of the three held ports, in ns, setup at the given corner and hold beside it, from the func reports of
``engine_release_2`` (release 1.0) and ``engine_eco_release_1`` (release 1.1); mbist gives the same figures.
In shift, where ``test_mode`` is 1 by case analysis, release 1.1's three ports are constant and have no path
to time; release 1.0's had setup slack of 32.9 ns and more and hold slack of 0.241 ns and more.

.. list-table::
   :header-rows: 1

   * - Corner
     - Port
     - Release 1.0
     - Release 1.1
   * - slow
     - ``trk_load``
     - 2.391, 0.835
     - 1.776, 1.286
   * - slow
     - ``pkt_rx_ready``
     - 3.305, 0.765
     - 2.609, 1.269
   * - slow
     - ``pkt_tx_valid``
     - 2.927, 0.792
     - 2.217, 1.304
   * - typ
     - ``trk_load``
     - 2.852, 0.445
     - 2.495, 0.696
   * - typ
     - ``pkt_rx_ready``
     - 3.899, 0.445
     - 3.495, 0.725
   * - typ
     - ``pkt_tx_valid``
     - 3.672, 0.464
     - 3.263, 0.748
   * - fast
     - ``trk_load``
     - 3.111, 0.241
     - 2.901, 0.392
   * - fast
     - ``pkt_rx_ready``
     - 4.217, 0.268
     - 3.978, 0.439
   * - fast
     - ``pkt_tx_valid``
     - 4.073, 0.284
     - 3.832, 0.455

The ports' new path runs through the spare NAND and inverter and up to 368 um more wire, so setup slack fell by
0.61 to 0.71 ns at the slow corner and hold slack rose.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - Equivalence of the top's final netlist with the patched RTL (``equiv-engine``)
     - EQUIVALENT (exit 0), 60 s; release 1.0's final netlist against the same RTL is NOT-EQUIVALENT (exit 1),
       299 registers unpaired
   * - Scan shift of the final netlists
     - partition 6 chains, top 36 chains with ``trk_load``, ``pkt_rx_ready`` and ``pkt_tx_valid`` held low
       through 3,840 shift cycles: 6 and 39 passed
   * - Memory BIST on the final netlists
     - passes on all sixteen SRAMs
   * - Outputs known after reset (four-state)
     - pass
   * - Flat timing across the hierarchy
     - 12 passed; setup 0.323 ns (func, slow), hold 0.066 ns (fast)
   * - Spare share and spacing of the top, used groups counted out
     - 1.53% in 80 groups (3 counted out), farthest cell 142.9 um; release 1.0: 1.59% in 83 groups, 142.9 um
   * - Fill density of the changed layers, top's GDS
     - Metal2 37.26% (windows 32.96 to 39.69%), Metal3 37.89% (33.90 to 41.13%); release 1.0: 37.27%
       (32.97 to 39.69%) and 37.90% (33.90 to 41.13%)
   * - Other targets of the top and the partition
     - 17 and 13 passed (channels, decap, current density, every other layer's fill density, taps)
   * - Strict antenna deck
     - 0 violations at both levels

Hand-off
--------

``make handoff`` rebuilt every view from release 1.1's layout, and ``MANIFEST`` names commit ``8f6b9a4`` with
a clean tree. Against release 1.0's views (``release_1_0_2``), by checksum and by reading the differences:

.. list-table::
   :header-rows: 1

   * - View
     - Change
   * - ``gds/acq_engine.gds``
     - Metal2, Via1, Via2 and Metal3 of the 18 nets, and 398 fill shapes fewer on Metal2 and Metal3; every
       other layer identical
   * - ``lef/acq_engine.lef``
     - the same pins, shapes and obstructions; the supply pins are now written first, and the antenna data
       of ``trk_load``, ``pkt_rx_ready`` and ``pkt_tx_valid`` are those of their new drivers
   * - ``lef/acq_engine_taps.toml``
     - unchanged
   * - ``lib/acq_engine_{slow,typ,fast}.lib``
     - the three ports gain arcs from ``test_mode`` and their clock-to-output tables follow the new path;
       ``test_mode`` has its new loads; the other pins' tables and capacitances move slightly with the
       coupling to the new wires (``trk_rate[22]`` at fast: 2.37 to 2.47 fF, its first delay 1.2194 to
       1.2197 ns)
   * - ``netlist/acq_engine.v`` and the two files that hold it
     - the nine spare cells on their new nets; ``netlist/acq_group.v`` unchanged
   * - ``spef/``
     - the top's parasitics extracted anew; the partition's unchanged but for the date in the header
   * - ``sdc/acq_engine_{func,shift,mbist}.sdc``
     - unchanged

``make handoff-check`` passed. It now compares each Liberty arc with flat timing at its own clock edge, so
``test_mode``'s setup and hold arcs at both edges of ``clk_tap``, which release 1.0's check left out, are
compared at every corner:

.. code-block:: text

   slow: test_mode clk_tap setup_falling compared with the paths of its own clock edge, worst difference +0.5 ps (fall: view 1.7680 ns, flat 1.7675 ns)
   slow: 2112 arc values compared, worst difference +6.3 ps (test_scan_out[19] clk_core output_max rising_edge rise: view 4.4599 ns, flat 4.4536 ns)
   typ: 2112 arc values compared, worst difference -4.0 ps (test_scan_in[35] clk_pkt setup_rising fall: view 0.5343 ns, flat 0.5383 ns)
   fast: 2112 arc values compared, worst difference -5.3 ps (test_scan_in[35] clk_pkt setup_rising fall: view 0.3039 ns, flat 0.3092 ns)
   ports: 9540 port slacks against the project's constraints, worst difference +1.8 ps func typ port_setup test_tdi
   PASS manifest: 27 files match their checksums, commit 8f6b9a4b0e59, tree clean

The worst difference of ``test_mode``'s arcs is 0.5 ps at each corner. On these views ``tests/handoff/run.sh``, run after ``release_1_1`` on its build, saw all eight damaged views
fail their checks, the new ``timing_liberty_edge`` (50 ps on ``test_mode``'s falling-edge setup table, which
release 1.0's check did not compare) among them.

``tests/eco/run.sh`` on the same build, with release 1.1's final DEF and GDS, caught four of its five damaged
inputs (the spare table's three, and the GDS comparison naming exactly Metal2 and Via1). It reported
``spare_used_out`` missed: check_targets did count the rewired group out, as the fourth of four, but the test
expected exactly one group counted out, which holds only on a layout without used groups. The test now expects
one more than the undamaged layout gives (commit ``1bf4285``), and catches the damage on both release 1.0's and
release 1.1's final DEF.

Exit criteria of release 1.0, again
-----------------------------------

* Both levels SIGNOFF PASS by the release bars, the top with its ``[frozen]`` check; ``signoff/pending`` empty.
* Every own check passes on the final layouts: scan, memory BIST, reset, targets, flat timing, strict antennas.
* The hand-off views are built from the final layouts and ``handoff-check`` passes, with a clean tree in
  ``MANIFEST``; the damaged views fail their checks.
* CI passes from a clean checkout with an empty HOME: at ``8f6b9a4``, 20 passed and 0 failed in 2,363 s,
  with ``make signoff``'s run beside it; at ``7e56166``, 20 passed and 0 failed in 1,742 s.
* Not run: the kit's extra DRC rules, left out of a release of over 10,000 cells by the sign-off command.

Targets against results
-----------------------

Release 1.1's figures against every target of the specification, from this run at ``8f6b9a4``, as the
README gave them while release 1.1 was the current 150 MHz release.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Target
     - Specification
     - Measured
   * - Core clock, slow corner (1.08 V, 125 C)
     - 150 MHz (6.666 ns)
     - partition setup +0.656 ns, hold +0.081 ns (fast corner); top +0.324 ns and +0.066 ns; flat across
       the hierarchy +0.323 ns and +0.066 ns (own check)
   * - Packet and TAP clocks, scan shift
     - 100 MHz, 20 MHz, 25 MHz shift
     - met in every mode (func, shift, mbist) at slow, typical and fast
   * - Uncertainty
     - 200 ps setup, 50 ps hold
     - in the constraints, held by the sdc check
   * - Port budgets
     - fe\_ 2.7 ns, trk\_ 3.0 ns, pkt\_ 5.0 ns, test\_ 20 ns
     - in the constraints, counted from the mean clock arrival; met (the three held ports: setup 1.78 ns
       and more at slow, 0.61 to 0.71 ns less than in release 1.0)
   * - Acquisition latency
     - ceil(32 / LANES) x 1,050 + 200 = 8,600 cycles
     - 8,389 cycles (bench workload run)
   * - Partition utilization
     - 66%
     - 66.2%
   * - Outline
     - 1.3 to 1, frozen at RTL freeze
     - 2,923.68 x 2,249.10 um (6,575,649 um2, goal 6,576,000); partition 2,236.80 x 540.54 um
       (1,209,080 um2, goal 1,209,200)
   * - Channels between partitions
     - at most 20 um
     - 18.90 um
   * - Static drop, with decap in place
     - 1.3% top, 0.3% partition
     - top 0.949% (VDD, 11.4 mV), partition 0.094% (VDD), fed at six taps a rail at the die edge
   * - Workload power
     -
     - 220.74 mW (each partition 42.97 mW)
   * - Current density
     - under 70% of the DC limit
     - top 29.2%, partition 16.6% (own check)
   * - Decap
     - at least half the free row area
     - 60.0% at both levels (own check)
   * - Spare cells
     - about 1.5% of cell area, one within 150 um
     - partition 1.61%, 147.8 um; top 1.53%, 142.9 um with the three groups that the ECO used counted out
       (own check)
   * - Fill density
     - the kit's rules on every layer
     - met on the merged GDS (Activ 38.37%, lowest metal Metal2 37.26%; own check and the kit's density deck)
   * - Antenna, DRC, LVS
     - clean, no waivers
     - clean at both levels in sign-off; strict antenna deck 0 violations at both levels (own check)
   * - Cells
     - 28,000 a partition, 23,000 top (estimates)
     - 29,859 a partition, 42,175 top at synthesis of the patched RTL (42,240 in release 1.0); the plan's
       size of the top is the measured one (``doc/plan.rst``, section Size of the top)
   * - Memory BIST, final netlist
     - passes on all sixteen SRAMs
     - passes, by packet and by TAP (own check)
   * - Ports held low in test mode (release 1.1)
     - ``trk_load``, ``pkt_rx_ready``, ``pkt_tx_valid``
     - low in every cycle with ``test_mode`` high (bench ``test=test_hold``) and through the shift of every
       chain of the final netlists (own scan check)
   * - Hand-off views
     - GDS, LEF, Liberty, netlist, SPEF, SDC
     - built by ``make handoff``; ``make handoff-check`` passes on the LEF, GDS, manifest, slack and port
       arcs
