Design plan
===========

The acquisition engine reacquires the sixteen tracks of a tape read channel
after each tape reversal. It captures 1,024 samples of every track's sync
field into that track's SRAM, replays them through an array of rate
hypotheses, scores each hypothesis over all tracks, refines the best rate by
a parabolic fit and loads the rate and one phase per track into the tracking
loops. It is built in IHP SG13G2 for 150 MHz at the slow corner (1.08 V,
125 C). Ports, registers and arithmetic are specified in the interface
document; this document gives the structure, the sizes and how they were
derived.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Instance
     - Contents
   * - ``acq_engine``
     - Core reset synchronizer, ``acq_control`` (packet link, configuration,
       status, BIST sequencer, TAP), the acquisition sequencer, score unit
       and score table, parabolic fit, phase advance, CORDIC, load unit, and
       four partitions.
   * - ``u_group0`` to ``u_group3``
     - ``acq_group``, hardened once and placed four times. Partition k serves
       tracks 4k to 4k+3 with their four SRAMs, capture packers, replay
       stream, coefficient stages, ``LANES`` lanes, result and best
       registers, pattern register and March C- engine.

``LANES`` is a parameter of ``acq_pkg``. The partition is instantiated with
no parameter override, so the top and the partition read the same value.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Item
     - Value
     - Derivation
   * - Correlated outputs per lane
     - 512
     - At the slowest rate (just under 1.5) output 511 needs samples up to
       1 + 511 x 1.5 + 2 = 769.5, inside the 1,024 captured.
   * - Rate field
     - 15 bits
     - R = 1 + r / 2^16 covers 1 to 1.5 in steps of 15 ppm. One packet
       payload word carries 15 bits.
   * - Interpolation fraction
     - 8 bits
     - A full-scale tone at 4.4 samples a period changes by at most 143
       codes a sample, so a fraction step of 2^-9 gives under 0.3 code of
       error, below the input's own quantization.
   * - Interpolated sample
     - 10 bits and sign, one fraction bit
     - The tap magnitudes of the parabolic interpolator add up to
       1 + 2 mu (1 - mu), at most 1.5, so y is at most 192 codes in magnitude, 384
       half codes.
   * - Correlator
     - 20 bits signed
     - 512 outputs of at most 384 give 196,608, under 2^18.
   * - Score
     - 45 bits
     - Sixteen tracks of I^2 + Q^2 with I and Q under 2^19.
   * - Fit offset
     - 11 bits signed, 10 fraction bits
     - The offset of a true maximum lies within half a grid step.
   * - Loaded rate
     - 24 bits, 22 fraction bits
     - One LSB of the offset times a grid step of 256 is 2^-18, so 22
       fraction bits keep the fit's resolution.
   * - Phase
     - 16 bits of a turn
     - The CORDIC's 16 iterations resolve 2^-16 turn.

The default rate grid steps by 256 (0.39% at 1.1). A tone over 512 outputs
spans 128 periods of the four-output pattern, so its score falls to zero at
a rate error of 1/128 (0.78%). At half that step the neighbours of the best
hypothesis keep about 40% of its score, which the parabolic fit needs.

Latency
-------

An acquisition's latency runs from the close of the capture window
(sample 1023) to ``trk_load``. The plan's budget per item, against the bound
of the specification's function requirement:

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Capture close to first replay sample
     - 8
   * - Each pass, replay and pipeline fill
     - 1,040
   * - Last pass drain and result transfer
     - 40
   * - Last pass score and best copy
     - 20
   * - Best transfer
     - 20
   * - Fit, phase advance and CORDIC
     - 50
   * - Load
     - 4

.. list-table:: Budget and bound by lane count
   :header-rows: 1

   * - ``LANES``
     - Passes
     - Budget
     - Bound
   * - 2
     - 16
     - 16,782
     - 17,000
   * - 3
     - 11
     - 11,582
     - 11,750
   * - 4
     - 8
     - 8,462
     - 8,600
   * - 5
     - 7
     - 7,422
     - 7,550
   * - 6
     - 6
     - 6,382
     - 6,500

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
   * - ``clk_core``
     - 6.666 ns, 40 ns in shift
     - partitions, datapath, parser and configuration, BIST, the core side of both FIFOs
   * - ``clk_pkt``
     - 10 ns, 40 ns in shift
     - link ports and the link side of both FIFOs
   * - ``clk_tap``
     - 50 ns
     - TAP only, off the scan chains

The three clocks are asynchronous to each other. Crossings use only the
two-stage synchronizer wrapper, a handshake built on it, or an asynchronous
FIFO with Gray pointers, and each crossing path is bounded in the
constraints by a maximum delay of one period of the faster clock. Clock
gates (``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, test enable on
``test_mode``) switch off each lane, the capture packers, the BIST engines,
the fit and the CORDIC when idle.

Every partition input and output is registered at the partition's edge. A
path from a top register to a partition register is split in the
partition's own constraints, which give it 4.0 ns of outside delay on each
port, so the partition keeps 2.466 ns less uncertainty inside and the top
the rest.

Size of the top
---------------

The top's own logic was planned at 23,000 cells, one figure for the whole
top that was never divided among its units. Synthesis gave 42,240 cells and
692,923 um2 (run ``engine_signoff_3``), and that is the planned size of the
top from here on. No unit was cut or padded towards the estimate.

The top's synthesis flattens the design and names only its registers after
their units. The cells by unit therefore come from a second synthesis run,
``engine_units_1`` at commit ``0b9b6de``, with the same script, constraints
and settings on two threads and every module kept for reporting
(``tools/synth_units.tcl``). That run optimises the logic across module
borders as the flat run does and groups the cells by module only afterwards.
It gave 42,247 cells, seven buffers more than the flat run at module
borders, with every other cell type in the same number, so its split holds
for the flat netlist.

.. list-table:: Cells of the top by unit at synthesis, run ``engine_units_1``
   :header-rows: 1
   :widths: 22 38 10 10 12 8

   * - Unit
     - Modules
     - Cells
     - Registers
     - Area (um2)
     - Share
   * - Score unit
     - ``score_unit``
     - 10,383
     - 1,239
     - 148,534
     - 24.6%
   * - Score table
     - ``score_table``
     - 6,694
     - 1,601
     - 123,783
     - 15.8%
   * - CORDIC
     - ``cordic`` with its clock gate
     - 6,645
     - 1,281
     - 115,868
     - 15.7%
   * - Fit
     - ``rate_fit`` with its clock gate
     - 4,617
     - 597
     - 67,033
     - 10.9%
   * - Phase advance
     - ``phase_advance``
     - 1,010
     - 170
     - 16,003
     - 2.4%
   * - Load unit
     - ``load_unit``
     - 2,098
     - 313
     - 32,332
     - 5.0%
   * - Sequencer
     - ``acq_sequencer``
     - 909
     - 150
     - 14,837
     - 2.2%
   * - Packet link and configuration
     - ``packet_parser``, both ``async_fifo``, both ``crossing_guard``,
       ``config_registers`` (5,322 cells, 1,498 registers),
       ``status_registers``, ``register_readback`` (1,556 cells), the packet
       reset synchronizer and the connections of ``acq_control``
     - 9,106
     - 2,091
     - 164,373
     - 21.6%
   * - BIST sequencer
     - ``bist_sequencer`` with its synchronizer
     - 93
     - 27
     - 1,897
     - 0.2%
   * - TAP
     - ``tap_controller`` with its synchronizers
     - 288
     - 72
     - 5,318
     - 0.7%
   * - Connections
     - ``acq_engine`` itself and its core reset synchronizer
     - 404
     - 2
     - 2,996
     - 1.0%
   * - Total
     - 
     - 42,247
     - 7,543
     - 692,974
     - 100%

Scan and the clock tree are added by the layout. They are counted in the
final netlist of the layout that ``engine_signoff_3`` signed off, by the
names that the flow gives the cells it adds, and in the flow's logs (7,471
flops swapped for scan, 72 of the TAP left unscanned). Scan adds no cell but
the twelve output gates, since each flop is replaced by its mux-D twin, and
its area is counted at equal drive.

.. list-table:: Cells added by the layout, final layout of ``engine_signoff_3``
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Cells
     - Area (um2)
   * - Synthesis
     - 42,240
     - 692,923
   * - Scan, 7,471 mux-D flops in place of plain ones and 12 output gates
     - 12
     - 111,999
   * - Clock tree, buffers and inverters of the three clocks and the two gated clocks
     - 1,310
     - 20,349
   * - Spare groups (83) and the seven buffers of their clock chain
     - 754
     - 14,323
   * - Port buffers, the sample bits' fixed buffers among them
     - 528
     - 6,236
   * - Timing and electrical repair, net of the synthesis buffers it removed and the cells it resized
     - 4,320
     - 36,188
   * - Final netlist of the top, without fill, decap, tap cells and antenna diodes
     - 49,164
     - 882,018

The score unit, the score table, the CORDIC, the fit and the configuration
registers make up 80% of the top, 33,661 cells, and alone exceed the
estimate by 10,661 cells. The rest of the top comes to 8,586 cells, which
the estimate could have held. What the five units must hold follows
from the specification, and the kit has no adder cells, so every sum and
product is built from XOR, AND-OR and inverting gates.

* The score unit squares eight 20-bit correlator words a cycle, the I and Q
  of four partitions. Each square is formed from three 10-bit products, so
  the unit holds 24 multipliers and the adders that join them and sum the
  tracks. It is pipelined to close in one cycle, and its registers come to
  1,239 (488 bits of partial products, 312 of squares, 160 of input
  words).
* The score table keeps all 32 scores of 45 bits, 1,440 registers, each
  written by hypothesis, and reads any one of them for the fit through a
  45-bit 32-way multiplexer. The multiplexer, the write enables and the
  45-bit compare for the best make up most of its other 5,093 cells.
* The CORDIC has sixteen pipelined stages, each with two 24-bit add-subtracts
  and a 16-bit angle add-subtract, about 1,000 adder bits, and the stage
  registers between them (1,281 after synthesis leaves out the 70 bits of
  the last stages that nothing reads).
* The configuration registers hold the shadow rates, the shadow pattern and
  the working rates, 480, 512 and 480 bits. The shadow bits are written
  from a decoded packet address and the working rates by the copy. With the
  30-bit read multiplexer over 32 rates, 64 pattern bytes and 16 phases in
  ``register_readback`` and the two FIFOs of eight 16-bit words (848 and 792
  cells), the packet link and configuration come to 9,106 cells.
* The fit holds three 45-bit scores, forms their 46-bit sum and
  differences, divides with a restoring divider whose 48-bit compare is
  split over two cycles, and multiplies the 11-bit offset by the 16-bit rate
  span.

The load unit's 2,098 cells are the 280 registers of ``trk_rate`` and
``trk_phase`` and sixteen 16-bit phase adders.

The registers of the scores, the configuration and the pipelines of the
CORDIC and the score unit alone come to 5,432 of the top's 7,543, and the
flip-flops, every one with a reset, take 53% of the area at synthesis. An
estimate of 23,000 cells leaves about two gates for each of the 7,543
registers, far fewer than their writes, reads and arithmetic need. The top
column was widened to hold the measured size (see Floorplan), and the
sign-off limit of 46,000 cells, twice the estimate, still holds with 3,760
cells to spare.

Floorplan
---------

The die is 1.3 wide to 1 high, with the four partitions stacked in one
column along the west edge, ``u_group0`` at the south, and the top's own
logic in a column along the east edge over the full height. Each partition
takes its samples on its west edge, directly across from its tracks'
``fe_`` pins, and talks to the top only across its east edge, so the
channels between partitions, at most 20 um wide, carry almost no signals.
``trk_`` leaves the top column's east edge, ``pkt_`` its north end and
``test_`` its south end.

Inside a partition the four SRAMs (416.64 x 118.78 um each) stand in one row
along the north edge, track 0 at the west, with their pin edge facing south
into the logic. Under each SRAM sit that track's capture packer, read
register and coefficient stage. The lanes lie in horizontal strips below,
each spanning the four track columns, so the coefficients run straight down
through every lane and the results run east to the partition's edge.

The first cut gave each partition 2,330 x 506 um from an estimate of
580,000 um2 of cells, which left the top a column of 350 um. The top's own
logic came to 0.87 mm2 after scan, tree and repair, against the 0.74 mm2
planned, and could not fit there. The outline was therefore fixed from the
measured area of the routed partition at the specification's 66%
utilization, with the partition narrowed so that the top column widens.

.. list-table:: Outline at RTL freeze
   :header-rows: 1
   :widths: 34 22 44

   * - Item
     - Value
     - Derivation
   * - Partition cells and SRAMs
     - 782,278 um2
     - routed partition of the first full pass, fill and decap aside
   * - Partition core
     - 2,227.20 x 532.98 um
     - 782,278 / 0.66 = 1,185,270 um2, as 141 rows of 3.78 um and four
       SRAM columns of 556.80 um
   * - Partition outline
     - 2,236.80 x 540.54 um
     - the core with margins of 4.80 um and 3.78 um
   * - Partition utilization as built
     - 66.1%
     - 586,548 um2 of cells and 197,954 um2 of SRAMs
   * - Die height
     - 2,249.10 um
     - four partitions, three channels of 18.90 um and two edge strips of
       15.12 um
   * - Die width
     - 2,923.68 um
     - 1.3 times the height, on the site grid
   * - Top column
     - about 621 um wide
     - the width left east of the west margin (40.32 um), the partitions
       and a 20.16 um gap

Power
-----

The static drop budget is 2% at 1.25 times the draw of back-to-back
acquisitions, which is 1.6% at the draw itself. It is shared as 1.3% at the
top and 0.3% in a partition. Each partition has Metal1 rails, Metal5 straps
over its SRAMs crossing their Metal4 supply pins, and vertical TopMetal1
straps that are its supply pins. The top's grid is a mesh of north-south
TopMetal1 trunks and east-west TopMetal2 straps, fed from six taps per rail,
three on the north edge and three on the south. Each tap is the end of a
TopMetal2 stub at the outline, where the chip's grid meets it, and the VSS
stubs pass through openings in the outer VDD edge strap. The trunks run the full
height in TopMetal1 lanes that every partition leaves free at the same
positions. Their widths come from the drop budget and are then checked
against 70% of the technology's current-density limit.

Test
----

Full scan uses mux-D scan flip-flops swapped in after the floorplan and
stitched by placement. Each partition has six chains and the top twelve of
its own, each of one clock domain and at most about 800 flip-flops, and no
chain ends on a synchronizer's first stage. Scan outputs are gated by
``test_mode``. The static test inputs and the partition's reset are never
registered. The TAP's registers stay off the chains. Each partition has one
March C- engine for its four SRAMs, started by the top's BIST sequencer.

Speed grade: 175 MHz
--------------------

The speed grade is a second product of the same block, for faster tape. It
runs ``clk_core`` at 5.714 ns at the slow corner in ``func`` and ``mbist``
and keeps everything else that the integrator sees: the function of release
1.1 cycle for cycle, the test-mode hold included, the ports, pin places and
pin order of both levels, the outline, ``clk_pkt`` at 10 ns, ``clk_tap`` at
50 ns, the shift at 40 ns, the uncertainties and the port budgets in ns.
Its RTL is the 150 MHz product's with two modules replaced
(``grade_175/rtl``), so that the SRAMs are idle in scan test. Both products
hold each clock gate open while the core reset is asserted (Gated registers
in reset, below). Its levels are ``acq_group_175`` and
``acq_engine_175``, laid out again on the 150 MHz floorplan, grid and pins
with their own constraints (``constraints/acq_group_175.sdc``,
``constraints/acq_engine_175.sdc``) and flow settings
(``flow/acq_group_175``, ``flow/acq_engine_175``).

Paths within 0.952 ns at 150 MHz
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 5.714 ns every endpoint loses 0.952 ns of setup slack against 6.666 ns.
The endpoints of release 1.1's sign-off (``group_release_3``,
``engine_eco_release_1``) with less than that were counted before any change,
in ``func`` at the slow corner, by path group and by the unit of the endpoint
and of the start point. ``mbist`` gives the same counts.

.. list-table:: Endpoints under 0.952 ns of setup slack at 6.666 ns
   :header-rows: 1
   :widths: 12 12 34 8 10 24

   * - Level
     - Group
     - Endpoint, from
     - Count
     - Worst (ns)
     - Needs
   * - partition
     - setup
     - lanes' Horner and correlator registers, from the lane's own registers
     - 106
     - 0.661
     - 0.29 ns of logic, without a cycle more
   * - partition
     - setup
     - SRAM read registers, from the SRAM
     - 96
     - 0.864
     - the SRAM clocked 0.1 ns earlier at least, against its read flops
   * - partition
     - setup
     - SRAM BIST inputs, from the March engine
     - 10
     - 0.704
     - 0.25 ns, and as much again as the SRAM clock moves earlier
   * - partition
     - setup
     - result stream, within ``u_results``
     - 5
     - 0.656
     - 0.30 ns on the control fan-out from ``stream_active``
   * - partition
     - output setup
     - ``res_q``, from ``u_results``
     - 2
     - 0.902
     - a new split of the port budget
   * - partition
     - setup
     - coefficient window, from the control
     - 1
     - 0.885
     - 0.07 ns
   * - partition
     - recovery
     - coefficient window and results, from ``rst_core_n``
     - 8
     - 0.907
     - 0.05 ns, from the reset's fan-out
   * - top
     - setup
     - phase advance, from the rate fit
     - 31
     - 0.324
     - 0.63 ns, most of it the fit's clock 1.2 ns late behind its gate
   * - top
     - setup
     - CORDIC, within itself
     - 72
     - 0.464
     - 0.49 ns
   * - top
     - setup
     - rate fit, within itself
     - 18
     - 0.497
     - 0.46 ns
   * - top
     - setup
     - score unit, within itself
     - 69
     - 0.569
     - 0.38 ns
   * - top
     - setup
     - load unit, from the CORDIC
     - 27
     - 0.627
     - 0.33 ns, part of it the CORDIC's clock late behind its gate
   * - top
     - setup
     - score table, within itself and from the rate fit
     - 16
     - 0.745
     - 0.21 ns
   * - top
     - setup
     - phase advance, within itself
     - 2
     - 0.788
     - 0.16 ns

The release layouts had been repaired only until they met 6.666 ns, so the
logic was not known to be short of 5.714 ns. Both levels were therefore
synthesized and laid out at 5.714 ns with release 1.1's RTL first, with the
clock, reset and split changes below and no change to the logic. Placed
timing at the slow corner, with scan, clock gates, OCV and uncertainty in,
met 5.714 ns at both levels in that first trial (partition +0.29 ns and top
+0.25 ns after the tree in the flow, +0.25 and +0.19 ns in sign-off's timing
checks; ``runs/grade_175_layout_1.rst``), inside the 5% that the RTL had to
reach. The lanes' correlator path, the result stream and the
CORDIC closed by synthesis and repair at the new clock, so no logic was
moved across a register. The SRAM read, the fit's late clock and the reset
recovery needed the clock and reset trees below.

Clocks and resets
~~~~~~~~~~~~~~~~~

The SRAM's ``A_DOUT`` settles 5.40 ns after ``A_CLK`` at the slow corner
with the late derate, and its read flops need 0.335 ns of setup and the
0.2 ns uncertainty, so at 5.714 ns the SRAM must be clocked at least 0.22 ns
ahead of its read flops. The target is 0.6 ns (``SRAM_CLOCK_LEAD``): it
covers the variation between the two clock branches and leaves the BIST and
functional input paths, whose setup at the SRAM is at most 0.46 ns, to
repair. The tree builder places the SRAMs' clock pins like any sink; after
the tree each SRAM's ``A_CLK`` and ``A_BIST_CLK`` are moved together up
their own branch to the first net that arrives the lead before the earliest
read flop. The macro clocks its array from ``A_BIST_CLK`` while
``A_BIST_EN`` is high, and its timing view gives ``A_DOUT`` an arc from
``A_CLK`` alone, so a BIST read is timed as launched only while both pins
share one net (``check-bist-read-*``). In the 150 MHz partition both pins
move 0.13 to 0.15 ns to meet its 0.2 ns lead.

The top's CORDIC and rate fit sit behind clock gates that hang on leaves of
the main tree and drive trees of their own, which clocked their registers
about 1.1 ns after the rest. After the tree each gate's clock pin is moved
up the main tree by the difference between its registers' mean arrival and
that of the main tree's registers, before repair, which then repairs hold at
both corners with the 0.05 ns margin of the 150 MHz top.
Release 1.2's 150 MHz top does the same. Without it, the mean arrival that
the port budgets count from fell between the two groups of registers, no
register lay near it, and the register nearest it changed from one corner to
the next. With it, the main tree's registers average 1.914 ns and the
CORDIC's and the rate fit's 2.062 and 1.909 ns at the slow corner, from 3.148
and 3.065 ns as built (run ``engine_balance_1``).

The partition's reset fanned out to its 4,527 flip-flops through chains of
small buffers that repair built (3.1 ns in the 150 MHz layout). The speed
grade builds a tree of ``sg13g2_buf_8`` at the leaves and ``sg13g2_buf_16``
above them after global placement, in groups of at most 8 split across the
longer side of their box, and keeps it through repair. Its target is
1.75 ns from the port's buffer to the latest flip-flop: 5.714 - 1.7 - 0.2 ns
less the flip-flops' recovery time of 0.33 ns leaves 3.48 ns, and the target
keeps half of it for the clock tree's skew and the wires. No register stage
is added to the reset's release.

.. list-table:: Clock and reset arrivals at the slow corner (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Pins
     - 150 MHz, release 1.1
     - 175 MHz
   * - SRAM clock pins, four SRAMs
     - 1.200 to 1.232
     - 1.193 to 1.414 as the tree built them, 0.685 to 0.847 after the move
   * - Their read flops, earliest
     - 1.445 to 1.450
     - 1.354 to 1.587
   * - SRAM lead over its read flops
     - 0.21 to 0.25
     - 0.67 to 0.74
   * - Top, main tree's registers, mean
     - not recorded
     - 1.801
   * - CORDIC's registers, mean
     - 2.96 launch of the worst path (``runs/worst_paths_2.rst``)
     - 2.833 as built, 1.871 after the move
   * - Rate fit's registers, mean
     - 2.964 launch of the worst path
     - 2.971 as built, 1.764 after the move
   * - Partition reset tree, insertion
     - 3.1 through repair's chains
     - 1.690, 648 buffers in 4 levels, target 1.75

The figures of the 175 MHz column come from the flow's logs
(``4_1_cts.log`` and ``3_3_place_gp.log``) of the layouts that
``group_175_signoff_1`` and ``engine_175_signoff_1`` judged; they move by a
few ps from one layout to the next.

Gated registers in reset
~~~~~~~~~~~~~~~~~~~~~~~~

In a gate-level simulation from a random start the top's synchronized core
reset can start low and rise without ever falling, and simulation applies an
asynchronous clear only at its falling edge or at a clock edge. A register
behind a clock gate that stays closed then keeps its start value through the
reset, which silicon, whose clear acts by level, does not. In both products
every clock gate's test enable is therefore ``test_mode`` or the asserted
core reset, at all five kinds of gate: the four lanes, the four capture
packers and the memory BIST engine of each partition, and the rate fit and
the CORDIC of the top. Synthesis shares one enable gate at each level
(``test_mode`` low and the reset high closes it), so each level has one new
load on its reset net.

The enable falls with the synchronous release and must reach every gate
before the first clock edge after it. The gate's check is made at its own
clock pin, which the tree reaches ahead of the flip-flops behind it: about
1.0 ns ahead of the partition's mean arrival for a lane gate, whose subtree
spans its strip, and about as much for the top's two gates, whose clock pins
are moved up the main tree. Hung on the leaves of the flip-flops' reset tree
(1.69 ns) the path would have the least slack of the partition, so each level
gives its enable gate a buffered branch of its own from the reset's source.
In the speed grade's partition the reset tree script leaves every load that is not a
flip-flop's reset pin out of the tree and drives it from an ``sg13g2_buf_8``
beside the port's buffer; repair buffers the enable gate's output to the nine
gates. At the top the floorplan gives the synchronizer a third branch buffer,
beside those of the partitions and the top's flip-flops. No register stage is
added to the release, and the flip-flops' tree keeps its target of 1.75 ns.
The 150 MHz partition has no reset tree script, so repair buffers its enable
gate with the rest of the reset's loads; its top takes the third branch as
the speed grade's does. ``check-gate-enable-group`` and ``-engine`` time the
path there as the speed grade's checks do.

The partition's budget for ``rst_core_n`` follows from both paths. Recovery
leaves the port's buffer and the tree 5.714 - 0.2 - 1.7 - 0.33 = 3.48 ns. The
gate path leaves the port's buffer, the branch, the enable gate and its
buffers 5.714 - 0.2 - 1.7 - 0.22 (the gate cell's setup) - 1.0 (the gate
ahead of the mean) = 2.59 ns. Both fit the 150 MHz share scaled to the
period, so the top keeps 1.7 ns to bring the reset to the partition's pin;
the gate path is the tighter of the two. Both levels' constraints give the
derivation, and ``runs/gate_reset_1.rst`` gives the slack of the new path
beside recovery at each corner.

Budgets across the partition's edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level keeps the share of the period that it had at 150 MHz, so the
split is derived from the period once for each level and written in both
levels' constraints.

.. list-table:: Split of top-to-partition paths (ns)
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - 6.666 ns
     - 5.714 ns
   * - Top's side of a data port (partition's outside delay)
     - 4.0
     - 3.4
   * - Partition's side, after 0.2 ns of uncertainty
     - 2.466
     - 2.114
   * - Reset and scan enable to the partition's pin
     - 2.0
     - 1.7
   * - Top's scan pins to a partition's pins, layout mode
     - 2.0
     - 1.7
   * - Top's scan enable, layout mode
     - 1.0
     - 0.85

In the top's layout mode ``test_mode`` and ``test_mbist`` are timed from the
clock's source edge, not from the registers' mean arrival: no register
launches them, and at 5.714 ns the mean arrival left the net from
``test_mode`` to the ``clk_pkt`` scan output 2.0 ns, which repair could not
meet across the die. The sign-off modes hold both pins constant.

Outline and area
~~~~~~~~~~~~~~~~

The outline, the SRAM places, the grid and the pins are those of the 150 MHz
part. Sign-off measures the partition's cells and SRAMs at 67.8% of its core
(``group_175_signoff_1``), against 66.2% in release 1.1 (``group_release_3``)
and 66% at the outline's derivation; the reset tree's 648 buffers and the
repair at the shorter period take the difference. The top's column is at
88.4% of its rows against 88.3%. It adds one ``sg13g2_buf_1`` on a sample pin
whose hold fell under the margin, on the west margin's rows in place of
decap.

SRAMs in scan test
~~~~~~~~~~~~~~~~~~

In the speed grade, ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` of every SRAM
are gated by ``test_mode`` at the SRAM's pins, after the port registers, so
that neither port is accessed and ``A_BIST_EN`` stays low in scan shift and
capture. The interface specification gives the rule and its limits.
