Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives a case that failed on the plan as it stood, its
severity, the change made and the test or run that covers it. Bench runs
are named by their plusargs.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - The best I and Q were streamed before the top had scored the last
       pass, so a best found in the last pass was refined around one
       hypothesis and converted from another.
     - The top asks for the best I and Q only after it has scored the last
       pass and sent any best copy.
     - ``test=edges``, true rate in hypotheses 28 to 31, every phase checked
       against the model.
   * - DR-2
     - high
     - Reset synchronizers on the scan chains reset every flip-flop behind
       them as soon as a zero was shifted into their second stage.
     - In ``test_mode`` the reset wrapper passes the reset pin straight
       through. Static test inputs and the partition reset are never
       registered.
     - Scan shift simulation of the final netlist with zeros at every
       synchronizer position.
   * - DR-3
     - high
     - A reset of one domain left its crossings out of step, so stale FIFO
       words were read and the parser was misframed.
     - Every crossing is cleared when either domain is reset, the ports are
       closed while either side is in reset, and a cut packet is dropped.
     - ``test=resets``, each reset alone in mid-traffic and an access in the
       first cycle after it ends.
   * - DR-4
     - high
     - BIST started by packet in func mode could not reach the SRAMs, BIST
       could switch ``A_BIST_EN`` next to a read, and ``fe_sync`` during
       BIST loaded hypothesis 0.
     - ``A_BIST_EN`` comes from a register set by ``test_mbist`` or a busy
       engine, with idle cycles around each change. A BIST start aborts
       capture or replay and waits for a load. ``fe_sync`` is ignored during
       BIST and a sticky flag records it.
     - ``test=bist`` (packet, TAP, mid-replay, ``test_mbist``), a planted
       stuck bit caught by BIST, and the idle-cycle assertion in the SRAM
       wrapper.
   * - DR-5
     - medium
     - A load spread over sixteen strobes could be split by ``fe_sync`` or a
       reset, and ``fe_sync`` just after the last pass discarded a finished
       result.
     - One load cycle carries the rate and all sixteen phases. After the
       last pass, ``fe_sync`` starts a new capture while the tail finishes.
     - ``test=sync``, ``fe_sync`` in each cycle position of the tail.
   * - DR-6
     - medium
     - A rate or pattern write during a pass mixed two grids or two patterns
       in one acquisition.
     - Writes go to shadow registers, taken into the working set when a
       capture starts.
     - ``test=config``.
   * - DR-7
     - high
     - Supply trunks sized by current density alone dropped several times
       the top's share, and a north-south TopMetal2 trunk shorted the other
       rail's straps.
     - North-south trunks on TopMetal1 in lanes that every partition leaves
       free, east-west straps on TopMetal2, widths from the drop budget.
     - Static IR drop at each level against 1.3% and 0.3%, and the
       current-density script.
   * - DR-8
     - medium
     - The first-cut partition area was about a fifth low.
     - First cut raised to 580,000 um2 of cells and 1.18 mm2 a partition.
       The outline is set from measured area at RTL freeze.
     - Cell count and area at synthesis and placement in the runs table.
   * - DR-9
     - low
     - The plan placed sample 0 both in and after the ``fe_sync`` cycle.
     - ``fe_sync`` is high in the cycle that carries sample 0.
     - Every bench run checks the loaded phases against the model.
   * - DR-10
     - low
     - Hold into the SRAMs was repaired at the fast corner only, although
       their input hold is larger at the slow one.
     - Hold is repaired at both corners with a margin on SRAM inputs.
     - Hold slack in every mode and corner at sign-off.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - high
     - The loaded phases had no time reference. The correlation angle
       describes the middle of the captured window, about 9,000 cycles
       before the load, so a loop applying it at the strobe starts most of
       an output interval off.
     - Each phase is defined at the sample that arrives in the load cycle.
       It is computed from the angle at the window centre, advanced at the
       refined rate to the load cycle, modulo one period.
     - Every bench run compares the phases with the model and with the true
       phase extrapolated at the loaded rate.
   * - SR-2
     - high
     - After a reset of one side, the rest of a cut packet was decoded as a
       new packet.
     - Bit 15 marks a header in both directions, and a receiver that has
       lost its place discards words until the next header.
     - ``test=resets``, a reset in the middle of a rate packet, and the
       framing cases of ``test=config``.
   * - SR-3
     - high
     - A new capture replaced the working rates that the previous
       acquisition's fit still needed, so the load mixed two tables.
     - The copy into the working set waits until the previous tail has
       loaded, and shadow writes are held until the copy is made.
     - ``test=config``, a new table written and committed before an
       ``fe_sync`` in the tail.
   * - SR-4
     - high
     - One domain's reset cleared crossing flip-flops that a running domain
       was sampling, which could store a rate with mixed bits.
     - A running domain learns of the other domain's reset through a
       synchronizer and clears its side of the crossing synchronously.
     - ``test=resets``, and the crossing check at sign-off.
   * - SR-5
     - medium
     - An ``fe_sync`` during a table update captured a mixture of old and
       new rates.
     - A COMMIT command marks a complete set. ``fe_sync`` takes the shadow
       set only if it is committed, and any write clears the mark.
     - ``test=config``, ``fe_sync`` with a half-written table.

.. list-table:: Changes during implementation
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - IM-1
     - high
     - The top's own logic came to 41,900 cells and 0.69 mm2 at synthesis,
       0.87 mm2 after scan, tree and repair, against the plan's 23,000
       cells. With partitions 2,330 um wide at 66% utilization, the top
       column left by a 1.3:1 die was 350 um wide, and the top's cells
       filled 96% of its rows before scan.
     - The partition keeps its measured area at 66% and is narrowed to
       2,236.80 x 540.54 um, which widens the top column to about 620 um.
       The top's count is recorded as measured, not cut.
     - ``check-targets-group`` (utilization) and ``check-targets-engine``
       (channels), and the top's placement and routing runs.
   * - IM-2
     - medium
     - The top's 7,543 flip-flops on eight chains of its own gave about
       940 a chain, over the 800 a chain may hold.
     - The top has twelve chains of its own, ``test_scan_in[35:24]``.
     - ``check-scan-engine`` on the final netlists.
   * - IM-3
     - high
     - A second ``fe_sync`` early in a tail aborted the new capture and,
       with it, the scoring of the previous acquisition's last pass, so
       neither acquisition loaded and the engine stayed busy until a core
       reset.
     - Scoring is aborted only with a replay of its own acquisition.
     - ``test=tail_resync``.
   * - IM-4
     - high
     - The fit's numerator as first written, S(b-1) - S(b+1), moved the
       refined rate away from the stronger neighbour, up to a grid step
       from the true rate.
     - The numerator is S(b+1) - S(b-1).
     - Every bench run checks the loaded rate against the true rate within
       a third of a grid step.
   * - IM-5
     - high
     - The partitions cleared their working pattern at a core reset and
       received the default pattern only with a committed shadow set, so
       an acquisition after a reset and an uncommitted write ran on a zero
       pattern and loaded a wrong rate and phases.
     - The partitions' working pattern resets to the default pattern of the
       reset table, bytes 0x33.
     - ``test=uncommitted``, writes without a commit before the first
       acquisition after a reset, then a commit.
   * - IM-6
     - high
     - The supply taps lay on the edge straps inside the outline, with the
       VSS strap behind the VDD strap on TopMetal2, so the chip's grid could
       reach no VSS tap across the abstract's obstruction.
     - Each tap is the end of a TopMetal2 stub from the outline to its
       rail's edge strap, the VSS stubs through openings in the VDD strap.
     - ``check-targets-engine`` (every tap on a shape of its net that
       reaches the die edge) and ``handoff-check`` (taps on the LEF's
       supply pins), with static drop at sign-off fed at the stub ends.
   * - IM-7
     - medium
     - Global placement pulled the top's port buffers towards their loads,
       up to 1.7 mm from the scan input pins, so those port nets carried
       290 fF of wire. The hand-off Liberty view gives a port net as one
       pin capacitance, and its checks at ``test_scan_in[21]`` and ``[23]``
       differed from flat timing by up to 34 ps.
     - Each port's own buffer is placed beside its pin before detailed
       placement; the scan enable's buffer, the root of its tree, stays
       where placement puts it.
     - ``handoff-check`` (the view's port arcs against flat timing within
       25 ps), failing on the layout before the change (run
       ``release_rc_1``).
   * - IM-8
     - low
     - The hand-off constraints are one file a mode for all three corners,
       so each clock's port budgets count from one reference register,
       where the project's constraints pick one at each corner. The
       hand-off check bounded the two files' slack difference at 1 ps and
       failed on 1.7 ps at shift's fast-corner setup (``test_tdo``, run
       ``release_1_0``).
     - The check reads both files' reference registers and their clock
       arrival in each session and bounds the difference by 1 ps plus the
       registers' arrival difference (at most 1.8 ps); the integration
       notes state it.
     - ``handoff-check`` in ``release_1_0_2``, and
       ``tests/handoff/timing_sdc_offset.sh`` (a 5 ps budget error within
       2% of sign-off's slack, failing the check).

Release 1.1 adds the hold of ``trk_load``, ``pkt_rx_ready`` and
``pkt_tx_valid`` in test mode as a metal-only ECO on release 1.0's top.
The change and the review findings on release 1.0 that came with it were
worked through as the plan was.

.. list-table:: Release 1.1
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EC-1
     - high
     - In scan shift the load unit's flip-flop shifts scan data, so
       ``trk_load`` pulses at random and loads random rates and phases into
       tracking loops that keep running; the two link handshake ports
       toggle and offer or take words that mean nothing.
     - ``test_mode`` holds the three ports low (interface specification,
       Clocks, resets and modes), as a patch to release 1.0's RTL.
     - ``test=test_hold``, failing on release 1.0's RTL; the scan check
       of the final netlists with the three ports held low through every
       shift.
   * - EC-2
     - medium
     - A gate in front of a port's buffer would leave the buffer at its
       pin but move the net from the launching register, which runs on
       Metal4 and Metal5, onto a spare cell, so its old wire would change
       those masks.
     - The port's buffer keeps its input net; its output feeds a spare
       NAND with the inverted ``test_mode``, and a spare inverter drives
       the port net. Inverters count as port buffers.
     - ``frozen`` (Via3 and up unchanged), ``electrical`` (port buffers),
       ``make check-eco-masks``.
   * - EC-3
     - medium
     - The router moves other nets' wires to make way for new ones, so an
       incremental route of the changed nets changed wires of nets that
       the ECO does not touch.
     - The changed nets are routed in a scratch session where every other
       wire is fixed special wiring, and only their wires are spliced into
       the layout.
     - ``frozen`` (every net rerouted is one of the ECO's 18, or the
       fill), the DEF comparison in ``runs/release_1_1.rst``.
   * - EC-4
     - medium
     - The nearest groups to the three port buffers lie on the column's
       east and north edges, where each is the only group within 150 um of
       some cells. Taking them left cells 269 um from a free group, over
       the specification's reach, once used groups are counted out.
     - The ECO takes, of the eight nearest groups a port, the set with the
       least distance from the buffers in all that leaves every cell within
       150 um of a free group: ``spare_7_3``, ``spare_13_1`` and
       ``spare_13_3``, 199 to 368 um from the buffers.
     - ``check-targets-engine`` (spare spacing with used groups counted
       out, 142.9 um).
   * - EC-5
     - low
     - The tie net of ``spare_14_2`` reaches Metal4, so routing it anew
       would change that mask; two of that group's outputs also lie under
       base wiring that the router may not move.
     - A group qualifies only if its tie wire stays on Metal1 to Metal3.
     - ``make check-eco-masks``, ``check-flow-eco`` (router check of the
       whole layout).
   * - EC-6
     - low
     - A branch that starts inside a RECT patch of the old ``test_mode``
       wire was seen as open by the router's wiring check, though the metal
       overlaps.
     - The branch joins the old wire at one of its vias on Metal2 or
       Metal3, a point of both wires.
     - ``routing`` and ``lvs`` in sign-off.
   * - RV-1
     - low
     - The top's worst setup path is launched 2.964 ns into the tree
       against 1.747 ns at its capture register, behind the rate fit's
       clock gate.
     - None in this release: the ECO keeps release 1.0's tree. The
       worst-path record gives the cause (a separate five-level tree below
       the gate, hung on a leaf of the main tree) and what a balanced tree
       would need.
     - ``runs/worst_paths_2.rst``.
   * - RV-2
     - low
     - ``handoff-check`` did not compare ``test_mode``'s ``clk_tap`` setup
       and hold arcs, which come from both clock edges, and no record said
       so.
     - The check compares each clock edge's arcs with flat timing at that
       edge.
     - ``handoff-check``, ``tests/handoff/timing_liberty_edge.sh``.
   * - RV-3
     - low
     - The integration notes named no spare cells, so neither an
       integrator nor a later ECO could find them.
     - ``doc/spares.rst``, written from the final DEF by
       ``scripts/spare_table.py``, lists every group, its place and cells,
       and which the ECO used.
     - ``tests/eco/run.sh`` (damaged DEFs).

Release 2.0 adds the 175 MHz speed grade. Its plan (design plan, Speed grade:
175 MHz) was worked through in the same way, against the 150 MHz release
records, its constraints and the bench, together with the findings on
release 1.1 that the speed grade answers.

.. list-table:: Release 2.0, the 175 MHz speed grade
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SG-1
     - high
     - Holding the SRAMs idle only while ``test_scan_en`` is high leaves the
       capture cycle (``test_mode`` high, ``test_scan_en`` low), in which the
       port registers and the register behind ``A_BIST_EN`` hold scan data,
       so an access can fall next to a switch of ``A_BIST_EN``.
     - The SRAMs are idle while ``test_mode`` is high, in shift and capture:
       ``A_MEN``, ``A_BIST_MEN`` and ``A_BIST_EN`` gated at the SRAM's pins
       (interface specification, Clocks, resets and modes).
     - ``check-scan-group-175`` and ``check-scan-engine-175`` with capture
       rounds and the project's SRAM model: silent on the speed grade,
       errors on release 1.1's netlists; bench run ``test=test_hold``.
   * - SG-2
     - medium
     - The bench's core clock defaults to 6.666 ns, so the speed grade's
       bench would run the link's crossings at the 150 MHz clock ratio.
     - The speed grade's design descriptions give ``clk_core`` 5.714 ns,
       which sign-off passes to every bench run as ``period_ns``; the
       project's own bench runs pass it too.
     - The bench's first line in each run's log (sign-off's ``bench`` and
       ``gatesim``, ``check-bist-175``).
   * - SG-3
     - high
     - Activity from a simulation at 6.666 ns on a 5.714 ns layout
       understates power, drop and current density by about 14%.
     - The workload run that gives power runs at 5.714 ns.
     - ``power`` and ``ir`` of both speed-grade levels in sign-off;
       ``check-targets-engine-175`` at 1.25 times the draw.
   * - SG-4
     - high
     - The partition's constraints split each top-to-partition path in
       absolute ns (4.0 ns outside), which at 5.714 ns leaves the partition
       1.514 ns and no longer adds up to the path; reset and scan enable
       alike.
     - The split is derived from the period in the plan (Budgets across
       the partition's edge) and written in both levels' constraints.
     - ``check-flat-timing-175`` against sign-off's worst slacks at both
       levels.
   * - SG-5
     - medium
     - Pulling the SRAM clocks ahead and balancing the fit's subtree move
       hold, and the read depends on the SRAM clock against its read flops.
     - Both are set in the tree step before repair, and hold is repaired at
       both corners after it.
     - Clock arrivals in the plan; hold at the fast and slow corners in
       sign-off.
   * - SG-6
     - high
     - The partition's reset recovery (+0.907 ns at 6.666 ns) falls to about
       -0.05 ns at 5.714 ns with the same split.
     - The reset's split is derived again (1.7 ns outside) and the
       partition's reset gets a tree of strong buffers with a 1.75 ns
       insertion target, built after global placement and kept through
       repair. No register stage is added.
     - Recovery and removal in sign-off at both levels and in
       ``check-flat-timing-175``; the tree step fails over its target
       (seen at 1.88 ns with ``sg13g2_buf_8`` alone).
   * - SG-7
     - medium
     - The supply current rises about 17%, which a chip grid built to the
       150 MHz notes would not allow for.
     - The integration notes give the speed grade's current per rail, the
       block's drop and what is left to the chip's grid.
     - Sign-off's ``power`` and ``ir`` on the speed grade; integration
       notes.
   * - SG-8
     - medium
     - The records named three worst paths per level and check, so other
       endpoints within 0.952 ns were neither counted nor named.
     - The plan counts them by group and unit from release 1.1's sign-off
       reports, before any change.
     - The plan (Paths within 0.952 ns at 150 MHz); placed timing at
       5.714 ns.
   * - RV-1
     - medium
     - The fit's and the CORDIC's registers are clocked about 1.1 ns after
       the main tree's, behind their clock gates; at 5.714 ns this must be
       balanced, not explained.
     - Each gate's clock pin is moved up the main tree by the difference of
       the mean arrivals before repair.
     - Arrivals in the plan (Clocks and resets); setup and hold in sign-off.
   * - R4-1
     - high
     - In release 1.1's scan shift the SRAMs take random accesses and
       ``A_BIST_EN`` switches next to them; a gate-level run with the scan
       enable high fired the SRAM model's error.
     - As SG-1, in the speed grade only. Release 1.1 keeps the weakness.
     - As SG-1.
   * - RS-1
     - low
     - The bench's run ``resets`` waits 12 packet cycles against a
       20-cycle core window; at 5.714 ns the core reset can fall one cycle
       after the cycle that its comment names, so the run covers a
       neighbouring cycle.
     - None: the bench is release 1.1's and stays unchanged. Listed as a
       weakness of the speed grade's verification.
     - README, Known weaknesses.

The release run of release 2.0 (``release_2_0``, ``runs/release_2_0.rst``)
and the speed grade's mutant record (``runs/mutants_175.rst``) were read
against the speed grade's plan. Two findings follow; both are answered in
the speed grade's own bench, which is release 1.1's bench with one run added
(``grade_175/tb``, ``runs/bench_175.rst``).

.. list-table:: Release 2.0, the release run
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R5-1
     - high
     - ``acq_engine_175`` passes every release check but the mutant bar:
       25 of 30 by the design's own bench, bar 26. Survivor 24
       (``pattern_write_q`` of a partition never reset) shows only after a
       core reset pulse between two clock edges in test mode, where the
       reset reaches the partition directly; the locked bench has no such
       run, and an extra bench does not count at a release.
     - The run ``test=reset_pulse_copy`` becomes part of the speed grade's
       own bench at both levels: a class that extends the locked class and
       a top that is the locked top with its module name, class and
       default run changed. Release 1.1's bench files are read unchanged,
       and its eleven runs come first, in their order.
     - Sign-off's ``mutants`` of ``acq_engine_175`` with that bench as the
       design's own (26 of 30, mutant 24 caught by
       ``test=reset_pulse_copy``); ``make check-bench-175``, which holds
       the two tops to three changed lines and the eleven runs to the same
       printed lines under both tops, and fails the new run on mutant 24.
   * - R5-2
     - medium
     - The new run places its pulse 36 cycles after the acquisition starts,
       in the middle of the 64-cycle pattern copy. If the pulse fell
       outside the copy, the run would pass a lost reset there without
       failing.
     - The interface specification (Configuration) gives the copy's cycles
       (the partitions write byte i in cycle 6 + i); the run prints the
       cycle of its pulse against them and fails outside them.
     - The run itself, seen to fail with its pulse moved to cycle 81; in
       ``make check-bench-175`` a monitor bound into the design shows each
       partition's copy in cycles 6 to 69 and the pulse cutting it in the
       cycle that the run prints.

The speed grade's gate-level failure from a start with no falling reset edge
(``runs/bench_175.rst``) was read against the plan's subsection Gated
registers in reset. Three findings follow; the answers are in the speed
grade's RTL, its layout scripts and constraints, and in checks of the
project's own (``runs/gate_reset_1.rst``).

.. list-table:: Release 2.0, gated registers in reset
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R6-1
     - high
     - Sign-off's gate-level run of the speed grade's final top failed
       ``test=bist``, ``test=bist_fault`` and ``test=sync`` from random
       start 1: the synchronized core reset started low and rose with no
       falling edge, so the registers behind the memory BIST engine's
       closed clock gate in ``u_group3`` kept their start values, and the
       first BIST flagged all four of its SRAMs. Silicon clears them; the
       simulation did not.
     - In the speed grade every clock gate's test enable is ``test_mode``
       or the asserted core reset, at all five kinds of gate and at both
       levels (``grade_175/rtl``; the interface specification, Clocks,
       resets and modes). The locked bench is unchanged, and release 1.1
       keeps its gates.
     - Sign-off's ``gatesim`` at both levels in ``group_175_signoff_2``,
       ``engine_175_signoff_2`` and the release run ``release_2_0_2``
       (24 of 24 at each level); ``make check-bist-starts-175``
       (``test=bist`` from random starts 1 to 24 on the final top, 24
       passed; 23 of 24 on the earlier netlist); the probe
       ``tests/probes/gatesim_reset_start.sh`` on both netlists.
   * - R6-2
     - high
     - The reset's release into the gates' enables is checked at each
       gate's clock pin, up to about 1.0 ns ahead of its flip-flops. Driven
       from the leaves of the flip-flops' reset tree, a late enable would
       let the gated registers load once in the first cycle after the
       release.
     - Each level's enable gate takes a buffered branch of its own from the
       reset's source: the partition's reset tree script drives it from a
       buffer beside the port's buffer, and the top's floorplan gives the
       synchronizer a third branch. The path is timed in ``func`` and
       ``mbist`` with no exception, and both levels' constraints and the
       plan derive the partition's 1.7 ns share from it and from recovery.
       No register stage is added.
     - ``make check-gate-enable-group-175`` and
       ``check-gate-enable-engine-175`` (each gate's worst setup and hold
       at its clock pin from the reset's source, with recovery beside it,
       at both corners; seen to fail on the earlier netlists, which have no
       such path); sign-off's ``slack``; the locked runs ``resets`` and
       ``test_hold`` in sign-off's ``bench``.
   * - R6-3
     - low
     - A mutant that drops the reset term from a gate's enable changes
       nothing in the RTL runs, which start from zeros and give every later
       reset a falling edge.
     - None in the design or the bench. Every survivor is named and
       analysed.
     - Sign-off's ``mutants`` at both levels by the speed grade's own
       bench. No such mutant was drawn: the partition's draw took two in
       the new expressions, a packer gate's ``test_enable`` stuck at 1 (3
       and 11), which the check set aside by its rule, as scan mode,
       and the top's took none (``runs/gate_reset_1.rst``).

.. list-table:: Both products, TAP and packet ports and BIST reads
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R7-1
     - medium
     - A BIST start through BIST_CTRL with ``clk_tap`` stopped in
       Run-Test/Idle after the update edge never started: the update edge
       only marked the start, and the request left at the next ``clk_tap``
       edge.
     - The request leaves at the edge that leaves Update-DR when no request
       is open. A start made while one is open still waits for the answer.
     - ``test=ports`` (``tap_start_held_tck``), both products; it fails on
       the earlier RTL at 6.666 and 5.714 ns.
   * - R7-2
     - high
     - A TAP start that the core had not answered survived a core reset and
       ran after it: with the reset held through the start, after a short
       reset behind an open handshake, and in a few short resets after a
       single start. The TAP learned of the reset only through an
       acknowledge that a short pulse could hide.
     - The TAP and the core each keep ``up`` and ``linked`` flags for the
       BIST crossing, as on the packet link, so the TAP sees every core
       reset. The TAP drops every start, waiting or requested, while that
       link is down, and the core takes no TAP start until it has reopened.
     - ``test=ports`` (``tap_start_core_reset``: held, short and long
       resets, before and behind an open handshake, 61 tries), both
       products; sign-off's ``crossings``. A first form, with the core side
       unguarded, still ran a BIST after 4 of 8 short resets behind an open
       handshake.
   * - R7-3
     - medium
     - After a reset of either domain, the second payload word before any
       header set ``framing_error``: a taken payload word moved the parser
       out of its hunt state.
     - The parser stays in its hunt state until a header comes.
     - ``test=ports`` (``hunt_after_reset``: either reset, two and three
       words, 20 tries), both products.
   * - R7-4
     - high
     - In the speed grade's partition the clock hook moved each SRAM's
       ``A_CLK`` 0.43 to 0.47 ns earlier and left ``A_BIST_CLK`` on the
       leaf. The array is clocked from ``A_BIST_CLK`` in BIST, while every
       timer launched the read from ``A_CLK``, so a BIST read was left
       about 0.3 ns short at the slow corner with sign-off passing.
     - Both clock pins move together, in both products. Release 1.1's
       partition had moved neither.
     - ``make check-bist-read-group``, ``-engine``, ``-group-175`` and
       ``-engine-175``: each SRAM's read from ``A_CLK`` and from
       ``A_BIST_CLK`` in ``func`` and ``mbist`` at both corners; it fails
       at -0.319 ns with one SRAM's ``A_BIST_CLK`` put back on a leaf.
   * - R7-5
     - medium
     - Laid out anew, the 150 MHz top failed sign-off's gate-level runs
       from random start 1 (``test=bist``, ``bist_fault``, ``sync`` and
       ``ports``): partition 0's four SRAMs failed BIST, since the
       synchronized core reset started low and never fell, and registers
       behind closed clock gates kept their start values (as R6-1 in the
       speed grade).
     - Every clock gate's test enable is ``test_mode`` or the asserted core
       reset in the 150 MHz product too, with the top's enable gate on its
       own branch from the synchronizer.
     - Sign-off's ``gatesim`` at both levels of the 150 MHz product;
       ``make check-gate-enable-group`` and ``-engine``.
   * - R7-6
     - low
     - Laid out anew without the speed grade's gate balance, the 150 MHz
       top clocked the CORDIC's and the rate fit's registers 1.0 ns after
       the rest at the slow corner. The mean arrival fell between the two
       groups, the register nearest it differed by corner, and the
       hand-off file's one reference register for ``clk_core`` stood
       51.6 ps from the project's at the fast corner, so 822 port hold
       slacks of the hand-off constraints read 47 to 52 ps low.
     - The 150 MHz top moves both gates' clock pins up the main tree before
       repair, as the speed grade does.
     - ``make handoff-check`` (reference registers and every port slack of
       the two constraint files); it failed in run ``release_1_2_1`` and
       passes on the balanced layout (``runs/engine_balance_1.rst``).
