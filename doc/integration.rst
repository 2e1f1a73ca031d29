Integration notes
=================

``acq_engine`` is delivered as one hard block for IHP SG13G2, timed at
150 MHz at the slow corner (1.08 V, 125 C). It holds four instances of the
partition ``acq_group`` with sixteen 256x32 SRAMs and the top's own logic.
Release 1.2 is the 150 MHz product: release 1.1's function, with
``test_mode`` holding ``trk_load``, ``pkt_rx_ready`` and ``pkt_tx_valid``
low, three faults at the TAP and packet ports mended and every clock gate
open while the core reset is asserted. Both levels are laid out anew, the
top on release 1.1's floorplan, pins and outline. Section Release 1.2 says
what changed in each view. The chip sees a rectangle with signal
pins on all four edges, a supply grid on TopMetal2 and every routing layer
blocked over its area. What the ports carry is specified in the interface
specification, section Top-level ports.

Footprint
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 2,923.68 x 2,249.10 um (6.576 mm2), origin at the south-west corner,
       long edge horizontal
   * - Orientation
     - R0 only
   * - Abstract
     - ``CLASS BLOCK``, obstruction over the whole outline on Metal1 to
       TopMetal2, antenna data on every signal pin
   * - Partitions
     - one column at x = 40.32 um, all R0, 2,236.80 x 540.54 um each,
       ``u_group0`` to ``u_group3`` at y = 15.12, 574.56, 1,134.00 and
       1,693.44 um
   * - Top's own logic
     - a column of rows from x = 2,297.76 to 2,918.88 um over the full
       height

The edges of the ports are fixed by the specification: samples enter on
the west edge, the tracking-loop outputs leave on the east edge, the packet
link is on the north edge and the test pins on the south edge. The
TopMetal2 supply straps run east-west, the layer's preferred direction, so
a rotated block would not fit the chip's grid, and a mirrored one would
swap the packet link and the test pins. The block must therefore be placed
R0.

Pins
----

Every signal pin is a 0.20 x 0.80 um rectangle at the outline, on Metal3 on
the east and west edges and on Metal2 on the north and south edges. The
samples of track t enter level with the partition that serves it, and each
partition's 64 ``trk_phase`` bits leave level with that partition. The
table below is generated from the final DEF by
``python3 scripts/pin_table.py build/acq_engine/final/acq_engine.def doc/pins.rst``
and must be made again whenever the pins move.

.. include:: pins.rst

Supply
------

Grid and pins
~~~~~~~~~~~~~

The block's grid is a mesh of north-south TopMetal1 trunks and east-west
TopMetal2 straps. Each rail has 19 TopMetal2 straps of 10 um at a pitch of
109.20 um and an edge strap of 20 um near each of the north and south
edges, with VDD outermost. Every strap runs the full width of the block.
The trunks are VDD and VSS pairs 4 um apart, 10 um wide in the west margin,
18 um wide in the three lanes that the partitions keep free and 4 um wide
in the top column. The partitions' own TopMetal1 straps join the TopMetal2
straps through TopVia2 arrays.

In the abstract each supply pin is the whole of its rail's 21 TopMetal2
straps. In the DEF the supply pins are the ends of the straps at the west
and east edges and the ends of the trunks at the north and south edges, as
the supply table above lists.

Taps
~~~~

Each rail is fed at six taps, three on the north edge and three on the
south edge, where the chip's TopMetal2 grid meets the block at the outline.
A tap is the end of a 10 um wide TopMetal2 stub that runs from the outline
to its rail's edge strap. The VSS stubs pass through 20 um openings in the
VDD edge strap, which lies outermost. The stubs stand beside the trunk
pairs nearest a sixth, a half and five sixths of the width, so that a tap's
current reaches the trunks over a short length of edge strap. The static
drop was judged with ideal supplies at these points, 1 um inside the
outline, and the hand-off carries them as ``lef/acq_engine_taps.toml``.

.. list-table:: Taps, centre of each stub's end (um)
   :header-rows: 1

   * - Rail
     - Layer
     - x
     - y, south and north
   * - VDD
     - TopMetal2
     - 590.92, 1,704.52, 2,442.04
     - 1.00 and 2,248.10
   * - VSS
     - TopMetal2
     - 610.92, 1,724.52, 2,462.04
     - 1.00 and 2,248.10

The chip's grid must touch each stub at the outline over its full 10 um
width and keep TopMetal2 at least 5 um from the stubs of the other rail.
The straps' ends at the west and east edges are also pins of their rail,
but a feed there instead of at the taps was not analysed.

Static drop and power
~~~~~~~~~~~~~~~~~~~~~

The specification limits the static drop to 2% of the supply on each rail
at 1.25 times the draw of back-to-back acquisitions, which is 1.6% at the
draw itself. It is shared as 1.3% at the top and 0.3% in a partition,
since the drops of the two levels add. Both figures below are static, at
the typical corner of 1.2 V, with ideal supplies at the taps (top) or at
the partition's TopMetal1 pins (partition).

.. list-table:: Static drop
   :header-rows: 1
   :widths: 46 27 27

   * - Item
     - VDD
     - VSS
   * - Top, at the workload's draw (release 1.2, ``release_1_2_2``)
     - 10.73 mV, 0.894%
     - 10.80 mV, 0.900%
   * - Partition, at its own draw (``release_1_2_2``)
     - 1.05 mV, 0.087%
     - 0.92 mV, 0.077%
   * - Block, the two added, at the draw
     - 11.78 mV, 0.982%
     - 11.72 mV, 0.977%
   * - Block at 1.25 times the draw
     - 14.73 mV, 1.227%
     - 14.66 mV, 1.221%
   * - Specification's limit at 1.25 times the draw
     - 24.00 mV, 2%
     - 24.00 mV, 2%
   * - Left within the limit at 1.25 times the draw
     - 9.27 mV, 0.77%
     - 9.34 mV, 0.78%

The block uses about 61% of the specification's static drop. The rest,
0.77% of the supply on VDD and 0.78% on VSS at 1.25 times the draw, is not
taken by the block and is left to the chip for its grid up to the taps. The drop scales with the
current, since it is static.

The workload, the sustained run of back-to-back acquisitions, draws
222.19 mW (release 1.2, ``release_1_2_2``), 185.2 mA per rail at 1.2 V and
231.4 mA at 1.25 times that. Of it, each partition takes the 43.46 mW of its
own run and the top's own logic 48.35 mW. The highest current density in the
block's grid is 33.2% of the technology's DC limit, on a VDD Metal1 segment,
and 22.4% on VSS, on a TopMetal2 tap stub, against the specification's 70% (``check-targets-engine`` in
``release_1_2_2``).

Routing layers
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - In the block
     - For the chip over the block
   * - Metal1
     - cell rails, partition signals
     - blocked
   * - Metal2 to Metal5
     - signals, and in the partitions the supply straps over the SRAMs on
       Metal5
     - blocked
   * - TopMetal1
     - top signals, supply trunks, the partitions' supply pins
     - blocked
   * - TopMetal2
     - supply only, east-west straps
     - blocked but for the supply pins

The specification's routing limits allow no signal above TopMetal1 and no
supply above TopMetal2 in the block. Signal pins are on Metal2 and Metal3
at the outline, so the chip's wires meet them from outside the block.

Clocks
------

The block has three clocks, each from its own pin, asynchronous to each
other. The chip's clocks need no phase relation, because every crossing is
inside the block, through two-stage synchronizers, a handshake built on
them, or an asynchronous FIFO with Gray pointers, and each crossing path is
bounded by the shorter period of its two clocks. The uncertainty is 200 ps
for setup and 50 ps for hold on every clock.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - Clock
     - func, mbist
     - shift
     - Mean arrival, slow and fast
     - Logic
   * - ``clk_core``
     - 6.666 ns (150 MHz)
     - 40 ns, from the tester
     - 1.95 and 0.79 ns
     - capture, replay, lanes, scoring, fit, CORDIC, load, BIST, packet
       parser, the core side of both FIFOs, the partitions
   * - ``clk_pkt``
     - 10 ns (100 MHz)
     - 40 ns, from the tester
     - 0.50 and 0.21 ns
     - packet link ports and the link side of both FIFOs
   * - ``clk_tap``
     - 50 ns (20 MHz)
     - 50 ns
     - 0.79 and 0.34 ns
     - test access port only, off the scan chains

The mean arrival is the mean delay from the clock pin to the top's own
registers of that clock in release 1.2's final layout, the arrival that the
port budgets count from, as sign-off's clock check gives it with its own
extraction, one corner a session, in func (run ``release_1_2_2``). The
CORDIC's and the rate fit's registers, behind clock gates, are balanced to
the rest, so every port register of ``clk_core`` lies within 44 ps of the
mean at the slow corner. Sign-off
drives each clock pin with ``sg13g2_buf_4``.

Port budgets
------------

Each budget is the part of the period that lies outside the block. It is
counted from the mean arrival of the port's clock at the block's registers,
not from the clock pin. An input must therefore arrive at its pin no later
than the budget after the clock edge as the block's registers see it, and
an output is valid at its pin the budget before the next such edge. The
chip must either time its side with the block's Liberty views, which give
each port's timing from its clock pin, or clock its own registers on these
ports at the block's mean arrival above, about 1.95 ns after the clock pin
at the slow corner. Counted from the clock pin instead, the budgets would
be wrong by that latency in both directions. An output would be taken as
valid about 1.95 ns before it is, and an input would be taken as free to
change about 1.95 ns before the block's registers have captured it. The
second is the hazard at the ``fe_`` pins, whose hold margin is small.

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 13 13 12 20

   * - Ports
     - Edge
     - Clock
     - Input, max
     - Output, max
     - Min
     - Driver and load
   * - ``fe_``
     - west
     - ``clk_core``
     - 2.7 ns
     - 
     - 0.0 ns
     - ``sg13g2_buf_4``, 10 fF
   * - ``trk_``
     - east
     - ``clk_core``
     - 
     - 3.0 ns
     - 0.0 ns
     - 20 fF
   * - ``pkt_``
     - north
     - ``clk_pkt``
     - 5.0 ns
     - 5.0 ns
     - 0.0 ns
     - ``sg13g2_buf_4``, 20 fF
   * - ``test_``
     - south
     - ``clk_tap`` (TAP pins), ``clk_core`` and ``clk_pkt`` (scan pins)
     - 20 ns
     - 20 ns
     - 0.0 ns
     - ``sg13g2_buf_4``, 20 fF

The minimum delay of 0.0 ns means an input must hold its value until the
block's mean clock arrival, and an output does not change before it. The
smallest hold margin of the block is 66 ps at the fast corner, on the
TAP's synchronizers, and every path from an ``fe_sample`` pin has at least
108 ps (``engine_release_1``, ``runs/worst_paths_2.rst``), so the front end
must hold its samples at least until that arrival. The test budget of
20 ns belongs to the shift period of 40 ns. In func and mbist the scan
inputs are not captured and the scan outputs are held low. Scan port 35
carries the ``clk_pkt`` chain and is timed on that clock, the other scan
ports on ``clk_core``. The resets carry no budget. Each is bounded only by
one period of its own domain from its pin to the synchronizers.

Constraints
-----------

The hand-off constraints are one SDC a mode (``sdc/acq_engine_func.sdc``,
``_shift`` and ``_mbist``), written by the timer from the project's own
constraints on the final layout with every value resolved, so that they
need no helper script. Besides the clocks, the port budgets, drivers and
loads above, they hold an on-chip variation derate of 0.95 early and 1.05
late on cell and net delays, and these exceptions, each for the reason
given:

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis`` on ``test_mode``, ``test_scan_en`` and
       ``test_mbist``
     - all
     - static mode pins, never registered, held for the whole of a mode
       (table above)
   * - ``set_case_analysis 1`` on ``rst_core_n`` and ``rst_pkt_n``
     - shift
     - the tester holds the core and packet resets high while patterns
       shift
   * - ``set_max_delay`` of one period of the reset's own domain,
       ``-ignore_clock_latency``, from each reset pin, and
       ``set_false_path -hold`` from it
     - all
     - a reset is asserted without a clock and released through its
       domain's synchronizer, so only its arrival at the synchronizers
       and at the crossings that it clears is bounded; no clock edge
       relates to it for hold
   * - ``set_max_delay`` of the shorter period of the two clocks,
       ``-ignore_clock_latency``, and ``set_false_path -hold``, between
       each ordered pair of the three clocks
     - all
     - every crossing goes through a two-stage synchronizer, a handshake
       built on one, or a FIFO with Gray pointers; the bound keeps a
       pointer's bits within one cycle of each other, and the clocks have
       no phase relation to hold against
   * - ``set_max_delay`` of one packet period from ``clk_core`` to
       ``pkt_rx_ready`` and ``pkt_tx_valid``, ``-ignore_clock_latency``,
       and ``set_false_path -hold`` on the same paths
     - all
     - the core side's up flag gates both ports without a synchronizer;
       it falls only while the core reset is asserted and rises only
       while the link side's own term of each gate is low, so neither
       port rises on it at a ``clk_pkt`` edge
   * - ``set_false_path`` from every ``test_scan_in`` and to every
       ``test_scan_out``
     - func, mbist
     - the scan enable is held low, so no scan input is captured, and
       every scan output leaves through an AND with ``test_mode``, held
       low

Each port budget counts from one reference register of its clock, named
in the file by ``-reference_pin``; its clock arrival stands for the
block's mean arrival. One file serves all three corners, so the register
is the one whose arrival lies nearest the clock's mean at all three
together, where the project's constraints take the register nearest the
mean at each corner alone. ``make handoff-check`` holds each mode's worst
slack with the two files to the two registers' arrival difference plus 1 ps,
and each port's slack to 2% of the period.

Resets
------

Each domain has its own active-low reset pin. A reset is asserted
asynchronously and released through a two-stage synchronizer in its own
domain, so its clock must run for the release to take effect. The
partitions take the top's synchronized core reset. With ``test_mode`` high
the synchronizers are bypassed and each pin acts directly.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Pin
     - Domain
     - Release
   * - ``rst_core_n``
     - ``clk_core``
     - The core leaves reset at the second rising ``clk_core`` edge after
       the pin rises. ``fe_sync`` is first accepted in the cycle before the
       third edge. The configuration returns to its defaults, committed.
   * - ``rst_pkt_n``
     - ``clk_pkt``
     - The link side leaves reset through its synchronizer. The link
       opens, and ``pkt_rx_ready`` and ``pkt_tx_valid`` may rise, only once
       both the packet and the core domain are out of reset and each side
       has seen the other.
   * - ``rst_tap_n``
     - ``clk_tap``
     - The TAP goes to Test-Logic-Reset with IDCODE selected.

The resets may be released in any order. ``pkt_rx_ready`` and
``pkt_tx_valid`` stay low while either the packet or the core domain is in
reset, and a word that the controller offers before the link opens is held
by the handshake and taken once ``pkt_rx_ready`` rises. A reset of one
domain alone leaves the others running. Its outcome for each domain is
specified in the interface specification, section Clocks, resets and
modes. In shift mode the tester holds ``rst_core_n`` and ``rst_pkt_n``
high. A chip that does not use the TAP can hold ``rst_tap_n`` low, which
keeps the TAP in Test-Logic-Reset, where it starts nothing.

Modes and test pins
-------------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 50

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist``
     - Use
   * - func
     - 0
     - 0
     - 0
     - acquisition, memory BIST started by packet or TAP
   * - shift
     - 1
     - 1
     - 0
     - scan shift at 25 MHz on ``clk_core`` and ``clk_pkt``, resets held
       high
   * - mbist
     - 0
     - 0
     - 1
     - memory BIST at the core clock, started by packet or TAP, every SRAM
       given to its BIST engine

``test_mode``, ``test_scan_en`` and ``test_mbist`` are static and are
never registered in the block, so the chip must hold them for the whole of
a mode. ``test_mode`` high also bypasses the reset synchronizers and
enables every clock gate. Since release 1.1, ``test_mode`` high also holds
``trk_load``, ``pkt_rx_ready`` and ``pkt_tx_valid`` low, so tracking loops
and a packet controller that keep running while the block shifts see no
load and no transfer; ``trk_rate``, ``trk_phase`` and ``pkt_tx_data`` may
change then. In release 1.0 those three ports followed the flip-flops
behind them, which shift scan data in shift mode. A chip that uses neither scan nor memory BIST
mode ties all three low. The scan outputs are low while ``test_mode`` is
low. The TAP pins (``test_tms``, ``test_tdi``, ``test_tdo`` with
``clk_tap`` and ``rst_tap_n``) follow IEEE 1149.1 and work in every mode. ``test_tdo`` changes on the falling
edge of ``clk_tap`` and has no high-impedance state.

Scan chains
-----------

The block has 36 chains of mux-D flops, each of one clock domain, with scan
input ``test_scan_in[k]`` and output ``test_scan_out[k]``. The 72 flops of
the TAP are not scanned. Lengths are those of the final layouts, and
``check-scan-engine-final`` shifted through every chain of the final
netlist with no mismatch, with ``trk_load``, ``pkt_rx_ready`` and
``pkt_tx_valid`` low throughout (``release_1_1``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Owner
     - Clock
     - Flops per chain
   * - 6k to 6k+4, k = 0 to 3
     - ``u_group<k>``
     - ``clk_core``
     - 755
   * - 6k+5, k = 0 to 3
     - ``u_group<k>``
     - ``clk_core``
     - 752
   * - 24 to 33
     - top
     - ``clk_core``
     - 659
   * - 34
     - top
     - ``clk_core``
     - 657
   * - 35
     - top
     - ``clk_pkt``
     - 224

A pattern load takes 755 shift cycles, 30.2 us at 25 MHz. The tester must
pulse ``clk_pkt`` with ``clk_core`` while it shifts, because chain 35 holds
the packet domain's flops.

Memory BIST
-----------

Each partition has one March C- engine for its four SRAMs, and the top's
BIST sequencer starts all four and collects their results. A run is granted
in the cycle after the start when the datapath is idle. ``bist_done`` is
set 2,570 ``clk_core`` cycles after the grant (17.1 us at 150 MHz), and
``bist_pass`` with it if no SRAM failed. A start during capture or replay
aborts that acquisition, a start during the tail waits for its load, and
BIST destroys the captured samples. The full rules are in the interface
specification, section Memory BIST.

.. list-table:: By packet
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Words to the block
     - Reply and meaning
   * - Start
     - ``0xC000``
     - BIST command (opcode 4), no payload
   * - Poll status
     - ``0xD001``
     - READ of STATUS. The reply is ``0xD001`` and two payload words with
       value bits 14:0 and 29:15. Bit 2 is ``bist_busy``, bit 3
       ``bist_done``, bit 4 ``bist_pass``.
   * - Read fail flags
     - ``0xD002``
     - READ of BIST_FAIL. Bit t is the fail flag of the SRAM of track t,
       valid when ``bist_done`` is set.

.. list-table:: By the test access port
   :header-rows: 1
   :widths: 30 20 50

   * - Step
     - Instruction
     - Data register
   * - Start
     - BIST_CTRL, ``1000``
     - 1 bit. Update-DR with 1 starts BIST.
   * - Read the result
     - BIST_STATUS, ``1001``
     - 18 bits captured as {fail[15:0], bist_done, bist_busy}, bit 0
       (``bist_busy``) shifted out first. The fail bits read zero until the
       synchronized ``bist_done`` is high.

The status reaches the TAP through synchronizers, two to three
``clk_tap`` cycles late. Starts from the packet link and the TAP together
give one run. Memory BIST passed on all sixteen SRAMs, started by packet
and by the TAP, in simulation of the final netlists (``check-bist-final``
in ``release_1_1``).

Hand-off views
--------------

``make handoff`` builds the views into ``build/handoff`` from the final
databases of both levels, and rebuilds no layout. ``make handoff-check``
checks them. ``MANIFEST`` names the commit they were made at, whether the
working tree was clean, and the SHA-256 checksum of every file. The
pictures under ``doc/images``, which a build redraws, do not count in the
tree state; the manifest's log lists any change there.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - View
     - Contents
   * - ``gds/acq_engine.gds``
     - the block's GDS with the four partitions merged and metal and Activ
       fill. GatPoly has no fill shapes, since the cells' poly meets its
       density.
   * - ``lef/acq_engine.lef``
     - abstract, the supply pins on the TopMetal2 straps
   * - ``lef/acq_engine_taps.toml``
     - the six taps of each rail
   * - ``netlist/acq_engine.v``, ``netlist/acq_group.v``
     - final netlists of the top and the partition, each written from its
       final database
   * - ``netlist/acq_engine_combined.v``
     - both in one file
   * - ``netlist/acq_engine_blackbox.v``
     - the top with ``acq_group`` as an empty module with its ports
   * - Liberty
     - the block's timing views at the slow, typical and fast corners
   * - SPEF
     - parasitics of the top and of the partition at each extraction
       corner
   * - SDC
     - standalone constraints of each mode, func, shift and mbist
   * - ``MANIFEST``
     - commit, tree state and checksums

.. list-table:: Release hand-off
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Value
   * - Run
     - ``release_1_1`` (``runs/release_1_1.rst``)
   * - Commit in ``MANIFEST``
     - ``8f6b9a4``, tree clean
   * - ``make handoff-check``
     - PASS: LEF, manifest, GDS and Liberty port arcs, each against flat
       timing at its own clock edge (worst arc difference 6.3 ps, and
       0.5 ps on ``test_mode``'s arcs at both edges of ``clk_tap``); every
       slack within 2% of sign-off's (largest difference 1.8 ps), and
       within 1 ps plus the reference registers' arrival difference
       (section Constraints) of the slack with the project's own
       constraints in the same timer

Release 1.2
~~~~~~~~~~~

Release 1.2 keeps release 1.1's hold of the three ports in test mode
(section Modes and test pins). The interface specification gives three
changed behaviours at the ports and one in reset:

* A BIST start through the TAP's BIST_CTRL leaves the TAP at the rising
  ``clk_tap`` edge that leaves Update-DR, so a tester may stop ``clk_tap``
  in Run-Test/Idle right after it (section Test access port).
* A core reset drops every BIST start from the TAP that the core has not
  taken, and every start made until the TAP's link to the core has
  reopened (sections Reset of one domain alone and Requests that meet).
* After a reset of either domain the parser discards payload words until
  a header comes, without setting ``framing_error`` (section Packets).
* Every clock gate of the core domain is open while the core reset is
  asserted, so the gated registers are clocked through the reset and the
  core draws clock power then; they load nothing until their own enable
  asks after the release (section Clocks, resets and modes). The speed
  grade does the same.

Release 1.1 was made in metal on release 1.0's layout. The mended logic
needs new flip-flops, so release 1.2's top is synthesized from the patched
RTL and laid out again by the flow, on the same floorplan, with the same
pins, pin order and outline (sign-off's comparison with release 1.1's
final DEF). The views differ from release 1.1's as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Change from release 1.1
   * - GDS
     - the cells and wires of both levels are new
   * - LEF
     - the same pins, shapes and obstructions
   * - Liberty
     - the same pins and arcs, with the new layout's delays
   * - Netlist
     - both are new; the top has six more flip-flops on each side of the
       TAP's crossing
   * - SPEF
     - both extracted anew
   * - SDC
     - the same constraints, with reference registers of the new clock
       tree
   * - Taps
     - unchanged
   * - Mean clock arrival
     - that of the new clock tree, 1.95 ns for ``clk_core`` at the slow
       corner (section Clocks)

Spare cells
-----------

The top holds 83 spare groups in its column of rows, each of two
flip-flops (``sg13g2_dfrbpq_1``), a NAND, a NOR, two inverters, a clock
gate (``sg13g2_slgcp_1``) and a tie cell of each value, with every input
tied and the flip-flops on the clock tree. A cell is named after its group
and its role (``spare_7_4_nand``), and a group's tie nets after the group
(``spare_7_4_low`` and ``spare_7_4_high``). The groups of the grid over the
column are named by row and column, the others after the margin, channel or
partition beside which the floorplan puts them. A group lies within 150 um
of every cell of the top. The partitions hold groups of their own. The table
below is written from the final DEF by ``scripts/spare_table.py``. No
spare cell is used.

.. include:: spares.rst

175 MHz speed grade
-------------------

The speed grade is a second product of the same block, with ``clk_core`` at
175 MHz (5.714 ns) at the slow corner in func and mbist. It is synthesized
and laid out again from release 1.2's RTL, with the changes that the
shorter period needs, on the same floorplan, and it takes the 150 MHz
part's place on the chip. Its ports behave as release 1.2's, the three
mended behaviours included. Release 1.2 remains the 150 MHz product.

What stays
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - As release 1.2
   * - Outline and abstract
     - 2,923.68 x 2,249.10 um, ``CLASS BLOCK``, R0 only, obstruction over
       the whole outline on Metal1 to TopMetal2 (section Footprint)
   * - Pins
     - the same names, directions, layers, shapes and order, in the LEF
       and the netlists of the block and of ``acq_group`` (section Pins)
   * - GDS
     - the same top cell and outline, with the four partitions at the
       same places
   * - Function
     - the same behaviour at the ports, cycle for cycle, including the
       acquisition latency, the ``test_mode`` hold and the behaviour at
       the TAP and packet ports of release 1.2
   * - Clocks and budgets
     - ``clk_pkt`` at 100 MHz, ``clk_tap`` at 20 MHz, scan shift at
       25 MHz, the uncertainties and every port budget in ns (section Port
       budgets)
   * - Supply grid and taps
     - the same straps, trunks and six taps a rail (section Supply)

What changes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Speed grade
   * - Liberty
     - timed at 5.714 ns from the speed grade's own constraints, one view
       a corner; the libraries are named ``acq_engine_175_slow``,
       ``_typ`` and ``_fast``, and the cell is ``acq_engine``
   * - SDC
     - ``clk_core`` at 5.714 ns in func and mbist; the bounds that are one
       ``clk_core`` period (the core reset and the crossings with
       ``clk_core``) follow it. The shift file equals release 1.2's but
       for the reference registers.
   * - Netlists, SPEF, GDS
     - those of the speed grade's own layout, with other internal cell
       and net names
   * - LEF
     - the antenna data of the new layout; the supply pins are written
       after the signal pins
   * - Mean clock arrival
     - that of the speed grade's own clock tree, which the reference
       registers of the hand-off constraints stand for. The figures in
       section Clocks are release 1.2's, so the chip should time these
       ports with the speed grade's Liberty views.
   * - SRAMs in scan test
     - idle while ``test_mode`` is high, in shift and in capture
   * - Supply current
     - higher, with the static drop (section Supply below)

While ``test_mode`` is high, no SRAM is accessed on either port and each
SRAM's ``A_BIST_EN`` is held constant. The gating is at the macro's pins,
after the port registers, so a scan pattern's shift or capture cycles never
read or write an SRAM. Release 1.2 does not hold the SRAMs in scan test.

A BIST run takes the same 2,570 ``clk_core`` cycles, 14.7 us at 175 MHz.
The chain lengths in section Scan chains and the spare table in section
Spare cells are those of release 1.2's layout. They were not measured on
the speed grade's layout.

Supply
~~~~~~

The block's own shares of the static drop, 1.3% at the top and 0.3% in a
partition at the draw, and the specification's 2% at 1.25 times the draw
are the same for both products. The speed grade draws more current, so it
leaves less of the 2% to the chip's grid up to the taps, and a chip grid
sized for the 150 MHz part must be checked again against the figures below.
The figures below come from the release runs of both products,
``release_1_2_2`` (150 MHz) and ``release_2_0_3`` (175 MHz), each with the
workload simulated at its own period. The top's power counts each partition
with the power of its own sign-off run.

.. list-table:: Supply current per rail at 1.2 V
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 150 MHz (release 1.2)
     - 175 MHz (release 2.0)
   * - Workload's power
     - 222.19 mW
     - 257.15 mW
   * - Current per rail at the workload's draw
     - 185.2 mA
     - 214.3 mA
   * - Current per rail at 1.25 times the draw
     - 231.4 mA
     - 267.9 mA
   * - Highest current density, VDD and VSS, against the specification's
       70%
     - 33.2% and 22.4%
     - 32.6% and 26.1%

.. list-table:: Static drop, at the typical corner
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Item
     - 150 MHz, VDD
     - 150 MHz, VSS
     - 175 MHz, VDD
     - 175 MHz, VSS
   * - Top, at the draw
     - 10.73 mV, 0.894%
     - 10.80 mV, 0.900%
     - 12.65 mV, 1.054%
     - 12.45 mV, 1.037%
   * - Partition, at its own draw
     - 1.05 mV, 0.087%
     - 0.92 mV, 0.077%
     - 1.78 mV, 0.148%
     - 1.03 mV, 0.086%
   * - Block, at the draw
     - 11.78 mV, 0.98%
     - 11.72 mV, 0.98%
     - 14.43 mV, 1.20%
     - 13.47 mV, 1.12%
   * - Block, at 1.25 times the draw
     - 14.73 mV, 1.23%
     - 14.66 mV, 1.22%
     - 18.04 mV, 1.50%
     - 16.84 mV, 1.40%
   * - Left to the chip's grid up to the taps, at 1.25 times the draw
     - 9.27 mV, 0.77%
     - 9.34 mV, 0.78%
     - 5.96 mV, 0.50%
     - 7.16 mV, 0.60%

Hand-off
~~~~~~~~

``make handoff-175`` builds the speed grade's views into
``build/handoff_175`` from the final databases of both of its levels, with
the same files as release 1.2's (section Hand-off views), and rebuilds no
layout. The final netlists are written from each level's own final
database. ``MANIFEST`` names the product on a third line,
``product 175 MHz speed grade``, after the commit and the tree state.
``make handoff-check-175`` makes release 1.2's checks on these views and
compares their slack with the speed grade's own sign-off run, which must
have read the same final DEF. It also holds the period of ``clk_core`` in
the func and mbist constraints at 5.714 ns, so a 150 MHz file in the
speed grade's folder fails.

Estimates
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Figure
     - What it rests on
   * - Power, 220.74 mW
     - activity from the workload run without cell delays, so glitches are
       left out, and each partition is counted at its own run's 42.97 mW
   * - Static drop of each level
     - ideal supplies at the taps or the partition's pins, at the typical
       corner and the workload's power above
   * - Drop of the block
     - the sum of the two levels' worst drops, which need not lie at one
       place, so an upper bound of the measured figures
   * - Drop and current at 1.25 times the draw
     - the figures at the draw scaled by 1.25
   * - Mean clock arrival
     - the flow's own extraction of the final layout, not sign-off's
   * - Drop with a feed at the straps' west and east ends
     - not measured (see Taps)
