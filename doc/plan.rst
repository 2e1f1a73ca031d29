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
