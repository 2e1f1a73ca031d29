Track-group partition
=====================

The partition ``acq_group`` captures the sync field of its four tracks into
their SRAMs and replays it through ``LANES`` rate hypotheses. Its ports and the
arithmetic of every result are given in the interface specification, section
Partition interface. This section describes how the partition is built and
when each step happens, counted in ``clk_core`` cycles.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Module
     - Instances
     - Function
   * - ``acq_group``
     - 1
     - Edge registers on every input and status output, and the connections.
   * - ``group_control``
     - 1
     - Capture and pass sequencing, the SRAM access schedule, the lane marker and the pass end.
   * - ``track_memory``
     - 4
     - Capture packer, functional port registers, the SRAM wrapper and the read register of one track.
   * - ``track_coefficients``
     - 4
     - Four-sample window and the coefficient stage of one track, shared by every lane.
   * - ``group_pattern``
     - 1
     - The 512-bit working pattern, written a byte at a time.
   * - ``lane``
     - ``LANES``
     - Phase accumulator, reference bit fetch and the lane's clock gate.
   * - ``lane_horner``
     - 4 per lane
     - Lane copy of a track's coefficients and the two Horner steps.
   * - ``lane_correlator``
     - 4 per lane
     - The I and Q correlators of one track.
   * - ``group_results``
     - 1
     - Result and best registers and the result stream.
   * - ``march_engine``
     - 1
     - March C- engine for the four SRAMs and the ``A_BIST_EN`` register.

Capture
-------

A capture starts in the cycle in which the registered ``grp_sync`` and the
registered ``ctl_sync_enable`` are both high, with that cycle's registered
sample as sample 0. Each track's packer shifts in one sample a cycle, earliest
sample in bits 7 to 0, and its word is written when the fourth sample is in.
Counted from ``grp_sync`` at the partition's pin as cycle 0, word w is
written at the end of cycle 4w + 5, so word 255 is written at the end of cycle
1025 and ``res_capture_done`` is high in cycle 1026.

Pass pipeline
-------------

A pass streams samples 0 to 1023 of every track at one sample a cycle. Each
SRAM is read once every four cycles, and its output feeds the read register
with no logic in between, because the macro's output arrives late in the
cycle. The table counts cycles from ``ctl_pass_start`` at the pin as cycle 0.
Word w is in the read register in cycles 4w + 4 to 4w + 7, and the output for
sample position n moves down the pipeline one stage a cycle.

.. list-table:: Pass pipeline
   :header-rows: 1
   :widths: 18 82

   * - Cycle
     - Stage
   * - 1
     - Edge registers hold ``ctl_pass_start``, the rates and the lane enables. Each lane latches its rate and
       enable, and the read of word 0 is scheduled.
   * - 4w + 2
     - The port registers present the read of word w to the SRAM.
   * - 4w + 3
     - The read register takes the SRAM output.
   * - m + 4
     - Sample m enters the track's window.
   * - n + 7
     - The window holds x[n-1] to x[n+2] and the pair sums are formed.
   * - n + 8
     - w1 and w2 are formed from the pair sums.
   * - n + 9
     - The coefficient register of each track drives every lane. The lane decides whether output k lies at n and
       gives mu and the two reference bits.
   * - n + 10
     - Lane copy of the coefficients, mu and the bits, and t = w1 + ((w2 x mu) >>> 8).
   * - n + 11
     - y = 2 x[n] + ((t x mu) >>> 8).
   * - n + 12
     - The I and Q correlators add or subtract y.
   * - 1034
     - Pass end. The window of sample 1023 (n = 1021) has left the correlators, which are copied into the result
       registers and cleared.
   * - 1035
     - ``res_pass_done``.
   * - 1036 to 1035 + 4 ``LANES``
     - Result words, lane-major and track-minor, with ``res_best`` low.

A pass therefore takes 1,035 cycles from ``ctl_pass_start`` to
``res_pass_done``. The next pass can start in the cycle after
``res_pass_done`` while the words of the previous pass are still being
streamed.

Each multiply sits in a stage of its own. The phase accumulator and the
correlators are the only loops that close in one cycle. The coefficient
register of a track drives one lane copy register per lane, and the lane's mu
and reference bits are copied once per track, so no stage carries both the
fan-out across the lanes and arithmetic.

Lanes
-----

A lane clears its correlators and starts its schedule at the lane marker in
cycle 9, the cycle in which sample position 0 reaches it. Its 16-bit fraction
starts at zero, and each output adds the 15-bit rate field r to it. Since R is
2^16 + r, the next output lies one sample later, or two when the addition
carries, and mu is the top byte of the fraction. A lane stops after output
511. At the largest rate that output lies at n = 767, so every lane has
finished long before the pass ends.

I of output k uses P[k], and Q uses the I bit of output k - 1, which is P[511]
for output 0. The lane keeps the pattern byte in use and fetches the next byte
while it is in use, so the 64-way byte select has eight outputs of time. A
disabled lane never starts, and its results are zero.

The interpolated sample y is kept at 12 bits, the full range of the
arithmetic for any input. The correlators are 20 bits wide.

Results
-------

A pass end copies every correlator into the result registers and starts the
pass stream in the next cycle. ``ctl_best_copy`` copies the result registers
of lane ``ctl_best_lane`` into the best registers. A copy in the cycle of a
pass end reads the results of the previous pass, and a copy naming a lane of
``LANES`` or above changes nothing. ``ctl_best_read`` gives the four best
words, tracks 0 to 3, with ``res_best`` high, the first of them three cycles
after ``ctl_best_read`` at the pin.

.. list-table:: Requests that meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``ctl_best_read`` during a pass stream
     - The best stream follows the pass stream.
   * - Pass end during a best stream
     - The pass stream starts at once, and the best stream is sent again whole after it.
   * - ``ctl_pass_start`` during a capture or a pass
     - Ignored.
   * - Accepted ``grp_sync`` during a capture or a pass
     - The capture or pass stops and a new capture starts. A ``res_capture_done`` or ``res_pass_done`` due in
       that cycle is not given. A result stream goes on.
   * - ``ctl_abort`` or ``bist_start``
     - Capture, pass and result stream stop, a waiting best read is dropped, and no result is given.

Memory BIST
-----------

``bist_start`` also stops capture and replay, so the functional port is idle
from the second cycle after ``bist_start`` at the pin. Counted from that pin
cycle as cycle 0, the timing is as follows.

.. list-table:: BIST timing
   :header-rows: 1
   :widths: 22 78

   * - Cycle
     - Event
   * - 2
     - The engine sees the functional ``A_MEN`` of all four SRAMs low.
   * - 3
     - ``A_BIST_EN`` and ``bist_busy`` are high.
   * - 5
     - First access, up(w0) at address 0.
   * - 2564
     - Last access, up(r0) at address 255, after 2,560 accesses at one a cycle.
   * - 2566
     - ``A_BIST_EN`` is low. The last read is checked.
   * - 2568
     - ``bist_done`` is high and ``bist_busy`` low. ``bist_fail`` holds the fail flag of each SRAM.

Reads are checked against the solid word that the element expects, two cycles
after the access. ``bist_done`` and ``bist_fail`` hold until the next
``bist_start``, and a start while the engine runs is ignored. ``A_BIST_EN`` is
also high while ``test_mbist`` is high. BIST destroys the captured samples.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gated logic
     - Enable
   * - Capture packer, one per track
     - From the cycle in which a capture starts until sample 1023 is in.
   * - Lane, one per lane
     - The pass start, the lane marker, the pass end, and while the lane runs or outputs are still in its
       pipeline. A pass that stops early leaves the lane's clock off.
   * - March C- engine
     - ``bist_start`` and while the engine is busy.

Every gate has its test enable on ``test_mode``. The read registers, windows,
coefficient stages, result registers and the ``A_BIST_EN`` register run on
the free clock.

Reset and test
--------------

Every flip-flop is reset asynchronously by ``rst_core_n``. The working
pattern resets to the default pattern of the interface specification (bytes
0x33), since the top writes it only when a committed shadow set is taken
before an acquisition's first pass.
``test_mode``, ``test_scan_en``, ``test_mbist`` and ``rst_core_n`` are never
registered. ``test_scan_out`` is held low in the RTL, and the scan chains are
stitched after the floorplan.
