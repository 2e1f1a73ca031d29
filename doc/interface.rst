Interface
=========

The acquisition engine (``acq_engine``) takes one signed 8-bit sample per
track per ``clk_core`` cycle from the front end, finds the tape rate and the
phase of each of the sixteen tracks from the sync field that follows a tape
reversal, and loads the result into the tracking loops. It is configured and
read over a 16-bit valid/ready packet link, and its memories are tested
through a packet command or a test access port. Everything that is visible at
the ports and in the registers is specified here. Internal arithmetic is
specified bit for bit where it decides a port value, since the testbench
checks every load against a bit-exact reference model.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Core clock, 150 MHz (6.666 ns).
   * - ``rst_core_n``
     - in
     - async
     - Core domain reset, active low.
   * - ``clk_pkt``
     - in
     - 
     - Packet link clock, 100 MHz, asynchronous to ``clk_core``.
   * - ``rst_pkt_n``
     - in
     - async
     - Packet domain reset, active low.
   * - ``clk_tap``
     - in
     - 
     - Test access port clock (TCK), 20 MHz, asynchronous to both.
   * - ``rst_tap_n``
     - in
     - async
     - Test access port reset (TRST), active low.
   * - ``fe_sample[127:0]``
     - in
     - core
     - Samples, track t in bits 8t+7 to 8t, two's complement.
   * - ``fe_sync``
     - in
     - core
     - High in the cycle that carries sample 0 of the sync field.
   * - ``trk_rate[23:0]``
     - out
     - core
     - Refined rate, unsigned, 22 fraction bits (input samples per output).
   * - ``trk_phase[255:0]``
     - out
     - core
     - Phase of track t in bits 16t+15 to 16t, unsigned turns, 16 fraction bits.
   * - ``trk_load``
     - out
     - core
     - High for one cycle when ``trk_rate`` and all ``trk_phase`` fields are new. Low while ``test_mode`` is high.
   * - ``pkt_rx_data[15:0]``
     - in
     - pkt
     - Word from the controller.
   * - ``pkt_rx_valid``
     - in
     - pkt
     - ``pkt_rx_data`` holds a word.
   * - ``pkt_rx_ready``
     - out
     - pkt
     - The engine takes the word at this edge. Low while ``test_mode`` is high.
   * - ``pkt_tx_data[15:0]``
     - out
     - pkt
     - Word to the controller.
   * - ``pkt_tx_valid``
     - out
     - pkt
     - ``pkt_tx_data`` holds a word. Low while ``test_mode`` is high.
   * - ``pkt_tx_ready``
     - in
     - pkt
     - The controller takes the word at this edge.
   * - ``test_mode``
     - in
     - static
     - Scan test mode. Bypasses the reset synchronizers and enables every clock gate.
   * - ``test_scan_en``
     - in
     - static
     - Scan shift enable.
   * - ``test_mbist``
     - in
     - static
     - Memory BIST mode. Gives every SRAM to its BIST engine.
   * - ``test_scan_in[35:0]``
     - in
     - shift
     - Scan inputs. Bits 6k+5 to 6k feed the chains of ``u_group<k>``, bits 35 to 24 the top's own.
   * - ``test_scan_out[35:0]``
     - out
     - shift
     - Scan outputs, in the same order, low while ``test_mode`` is low.
   * - ``test_tms``, ``test_tdi``
     - in
     - tap
     - IEEE 1149.1 mode select and data in, sampled on the rising edge of ``clk_tap``.
   * - ``test_tdo``
     - out
     - tap
     - IEEE 1149.1 data out, changed on the falling edge of ``clk_tap``.

A transfer on either link direction happens at a rising ``clk_pkt`` edge at
which valid and ready are both high. ``pkt_tx_data`` and ``pkt_tx_valid``
hold until the word is taken. The engine never withdraws a word it offers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``mbist``
     - Period in ``shift``
     - Logic
   * - ``clk_core``
     - 6.666 ns
     - 40 ns
     - capture, replay, lanes, scoring, fit, CORDIC, load, BIST, packet parser
   * - ``clk_pkt``
     - 10 ns
     - 40 ns
     - packet link ports and the link side of both FIFOs
   * - ``clk_tap``
     - 50 ns
     - 50 ns
     - test access port

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - acquisition, BIST started by packet or TAP
   * - ``shift``
     - 1
     - 1
     - 0
     - scan shift, ``rst_core_n`` and ``rst_pkt_n`` held high
   * - ``mbist``
     - 0
     - 0
     - 1
     - memory BIST at the core clock, started by packet or TAP

``test_mbist`` may change only while ``acq_busy`` and ``bist_busy`` are low,
because ``A_BIST_EN`` follows it one cycle later and a capture or replay
access could then fall beside the change.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A reset pin must stay low for at least one
period of its own domain's clock. The core domain leaves reset at the second
rising ``clk_core`` edge after ``rst_core_n`` rises, so ``fe_sync`` is first
accepted in the cycle before the third edge. The partitions take the top's
synchronized core reset. With ``test_mode`` high the synchronizers are
bypassed and each reset pin acts directly.

While ``test_mode`` is high, ``trk_load``, ``pkt_rx_ready`` and
``pkt_tx_valid`` are held low, whatever the flip-flops behind them hold. In
scan shift the load unit's and the link side's flip-flops shift scan data, so
without the hold ``trk_load`` would pulse at random and load random rates and
phases into tracking loops that the chip keeps running, and the two handshake
ports would offer or take words that mean nothing to a controller that keeps
running. ``trk_rate`` and ``trk_phase`` may change while ``test_mode`` is
high, since no load is signalled. The hold acts on the three ports alone: the
engine's own record of loads and its link state are those of the flip-flops,
and ``func`` and ``mbist``, which hold ``test_mode`` low, are unchanged by it.

In the 175 MHz speed grade the SRAMs are also idle while ``test_mode`` is
high, in scan shift and in capture (``test_scan_en`` low) alike. Neither port
of any SRAM makes an access (``A_MEN`` and ``A_BIST_MEN`` are low) and
``A_BIST_EN`` is held low, whatever the port registers and the register
behind ``A_BIST_EN`` hold. The gating is at each SRAM's pins, after those
registers. ``A_BIST_EN`` is low in ``func`` outside BIST, so a rise or fall
of ``test_mode`` outside BIST leaves it unchanged and only stops or resumes
the accesses. ``test_mode`` must not change while BIST runs or while
``test_mbist`` is high, because an access can then fall in the cycle before
``A_BIST_EN`` changes, against the SRAM's rule given under Memory BIST.
After scan shift the registers hold scan data, so ``rst_core_n`` must be low
when ``test_mode`` falls. The 150 MHz product does not gate the SRAMs. In its
scan test they are accessed, and ``A_BIST_EN`` switches, as the scan data in
the registers decides.

Every clock gate of the core domain is also held open while the core reset
is asserted, in both products: a gate's test enable is ``test_mode``
or the reset, at all five kinds of gate (the lanes, the track memories'
capture packers, the memory BIST engine, the rate fit and the CORDIC), in
the partitions and in the top. Each gated flip-flop therefore takes the
reset at the clock edges within the reset as well, as the ungated ones do.
The gate's enable falls with the synchronous release, before the first
clock edge after it, so at that edge a gated flip-flop loads only if its
own enable asks. The reset's assertion needs no clock: a
gate that opens on it passes no partial pulse, since its latch takes the
enable only while ``clk_core`` is low, and the flip-flops are cleared by
level as before. ``func``, ``mbist`` and the test modes are otherwise
unchanged.

When one domain is reset alone the other domains keep running. The running
domain learns of the reset through a synchronizer of its own, closes its side
of every crossing with that domain, and clears its crossing state
synchronously. No flip-flop of a running domain is cleared asynchronously by
another domain's reset pin.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Outcome
   * - ``rst_core_n``
     - Every core flip-flop returns to its reset value. An acquisition in
       progress is dropped with no load, and ``trk_rate``, ``trk_phase`` and
       ``trk_load`` go to zero. The shadow and working configuration return
       to their defaults, committed. A BIST run stops and its status is
       cleared, and a BIST start from the TAP that the core has not yet
       answered is dropped, as is one made until the TAP's link to the
       core has reopened. ``pkt_rx_ready`` and ``pkt_tx_valid`` go low at
       once and stay low until the link has reopened after the core has left
       reset. Both FIFOs are emptied, so a packet cut on either direction is
       lost whole.
   * - ``rst_pkt_n``
     - The link side returns to reset at once, with ``pkt_rx_ready`` and
       ``pkt_tx_valid`` low. The core side empties both FIFOs and returns
       its parser to the hunt state. Acquisitions, configuration, BIST and
       status are unchanged. A configuration packet cut by the reset writes
       nothing. A response cut by the reset is lost.
   * - ``rst_tap_n``
     - The TAP goes to Test-Logic-Reset with IDCODE selected. A BIST start
       in flight from the TAP is dropped if its request has not yet reached
       the core, and runs if it has. A BIST run already started continues,
       and its result can be read by packet or through the TAP.

``pkt_rx_ready`` and ``pkt_tx_valid`` are low while either the packet or the
core domain is in reset. A word offered by the controller in the first cycle
after a reset ends is held by the handshake and taken once
``pkt_rx_ready`` rises, so nothing is lost.

Crossings
~~~~~~~~~

The packet words cross in two asynchronous FIFOs of eight 16-bit words, one
for each direction, with Gray-coded pointers passed through two-stage
synchronizers. The parser, the configuration and the response logic are in
the core domain. A start from the TAP reaches the core through a four-phase
request and acknowledge on synchronizers, beside a pair of ``up`` and
``linked`` flags on each side kept as on the packet link, and the BIST
status reaches the TAP as described under Test access port. Every crossing
path is constrained to a
maximum delay of one period of the faster of its two clocks, which also
bounds the skew between the bits of one pointer. The cycle counts given for a
crossing assume that a synchronizer takes a changed input at the first edge
after the change, as a simulation without delays does. In silicon a change
just before an edge can be taken one edge later.

Each side of the packet link keeps an ``up`` flag and a ``linked`` flag,
and sees the other side's flags through synchronizers. A side's ``linked``
flag is its own ``up`` flag and the other side's ``up`` flag as last seen.
A side transfers words only while it is linked and still sees the other side
up, and it clears its pointers and empties its output stages in the cycle in
which either condition fails. Its ``linked`` flag falls in that same cycle.
Both flags are cleared by the side's own reset. A side that leaves reset
raises ``up`` only after it has seen the other side's ``linked`` flag low,
so it never pairs its cleared pointers with stale ones, and because its own
flags stay low until the other side has reacted, a reset pulse of any
allowed length is seen. After a reset of one domain or of both, the link
reopens within 7 rising ``clk_pkt`` edges after the last reset pin rises, at
the ``func`` periods of either speed grade. ``pkt_rx_ready`` then rises at
one of those edges, so a word that the controller offers is taken by the
8th.

A side in reset clears its pointer asynchronously, so the other side's
synchronizers can catch a mixture of old and new pointer bits. The running
side must not use such a value. The core side, reading the receive FIFO, and
the link side, reading the transmit FIFO, pass the write pointer through one
register beyond its synchronizer, so a changed write pointer never arrives
before the writer's cleared ``up`` flag, which closes the reader's side at
once. The reset also clears the FIFO storage, so a word read near the reset
can be torn. The reader therefore holds every word for two cycles before it
offers it, and drops the held words when its side closes. The writer needs
no such delay, because a torn read pointer seen from the writer only
changes how full it believes the FIFO to be while the reader is in reset,
and every word written then is dropped when the link closes.

The core side's ``up`` flag also gates ``pkt_rx_ready`` and
``pkt_tx_valid``, without clearing any flip-flop of the packet domain, so
neither port moves a word from the moment the core reset is asserted until
the link reopens. The flag rises only after the link side has closed, so the
two ports rise only at a ``clk_pkt`` edge. A word that the link side moves
internally in the cycles before its synchronizer sees the core's reset is
dropped with the FIFO.

Acquisition
-----------

An acquisition has four phases: capture, replay in passes, tail (scoring of
the last pass, fit, phase conversion) and load.

Capture
~~~~~~~

``fe_sync`` is high in the cycle that carries sample 0 of every track. An
accepted ``fe_sync`` starts a capture of samples 0 to 1023 of every track
into that track's SRAM, four samples a word, the earliest sample in bits 7
to 0, words 0 to 255 in order. The capture window closes with sample 1023,
in cycle 1023 counted from the ``fe_sync`` cycle as cycle 0.

``fe_sync`` is accepted unless BIST is running or waiting to start, or
``test_mbist`` is high. Every ignored ``fe_sync`` sets the sticky status
flag ``sync_ignored``. An ``fe_sync`` accepted during capture or
replay aborts that acquisition (no load, sticky flag ``aborted``) and starts
a new capture. An ``fe_sync`` accepted during the tail starts a new capture
while the tail finishes and makes its load.

Replay and correlation
~~~~~~~~~~~~~~~~~~~~~~

Hypotheses are processed in ``PASSES = ceil(32 / LANES)`` passes. In pass p,
lane l of every partition holds hypothesis h = p x LANES + l. Lanes with
h > 31 are idle and their results are never scored. Every pass replays
samples 0 to 1023 of every track.

The working rate of hypothesis h is the 15-bit field r_h. Its rate is
R_h = 2^16 + r_h in units of 2^-16 input samples per output, so rates lie
from 1 to just under 1.5. Output k of hypothesis h, for k = 0 to 511, lies
at the sample position

   p_k = 2^16 + k x R_h    (units of 2^-16 samples)

with integer part n_k = p_k >> 16 and interpolation fraction
mu_k = (p_k >> 8) mod 256. The four samples x[n_k - 1] to x[n_k + 2] of a
track give the piecewise-parabolic Farrow coefficients and the output of
that track, all in exact integer arithmetic, with >>> an arithmetic shift
right (floor):

   w1 = -x[n+2] + 3 x[n+1] - x[n] - x[n-1]

   w2 =  x[n+2] - x[n+1] - x[n] + x[n-1]

   t  = w1 + ((w2 x mu) >>> 8)

   y  = 2 x[n] + ((t x mu) >>> 8)

y is the interpolated sample with one fraction bit. Its magnitude is at most
384, since the sum of the interpolator's tap magnitudes is 1 + 2 mu (1 - mu),
at most 1.5 (x = 127, -128, -128, 127 at mu = 120 gives -384). The working sync
pattern is a 512-bit vector P. The I and Q correlations of hypothesis h on
track t are

   I = sum over k of  y_k x s(P[k])

   Q = sum over k of  y_k x s(P[(k + 511) mod 512])

with s(1) = +1 and s(0) = -1. Both fit in 20 bits signed with room to spare
(512 x 384 < 2^18).

Scoring and fit
~~~~~~~~~~~~~~~

The score of hypothesis h is S_h = sum over the sixteen tracks of
I^2 + Q^2, exact, 45 bits unsigned. The best hypothesis b is the lowest h
whose score is the largest of all 32. The parabolic fit gives the offset

   num = S_(b+1) - S_(b-1)

   den = 2 x (2 S_b - S_(b-1) - S_(b+1))

   delta = sign(num) x floor(abs(num) x 2^10 / den)

with delta = 0 when b is 0 or 31 or den is 0. delta lies from -512 to 512.
The refined rate, 22 fraction bits, is

   trk_rate = (R_b << 6) + ((delta x (R_(b+1) - R_(b-1))) >>> 5)

with the neighbour difference taken as 0 when delta is 0.

Phase
~~~~~

The phase of track t is first measured at the centre of the winner's
correlation window. A 16-stage vectoring CORDIC gives theta_t, the angle of
(I_t, Q_t) of hypothesis b in units of 2^-16 turn:

#. x = I, y = Q, z = 0, all signed and wide enough not to overflow
   (24 bits serve). If x < 0, then x = -x, y = -y and z = 32768.
#. For i = 0 to 15: if y >= 0, then x, y, z = x + (y >>> i),
   y - (x >>> i), z + a_i, else x - (y >>> i), y + (x >>> i), z - a_i,
   all from the values before the step.
#. theta = z mod 2^16.

The table a_i is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5,
3, 1, 1, 0 (atan(2^-i) / 2 pi in units of 2^-16 turn, rounded).

The loaded phase is the sync pattern's phase at the sample that arrives at
``fe_sample`` in the ``trk_load`` cycle. For a track whose samples follow
x[s] = A cos(2 pi psi(s)) with psi advancing by 1 / (4 R) turn per sample,
the pattern 1100 repeated, it equals psi at that sample. With L the
``trk_load`` cycle counted from the ``fe_sync`` cycle of the acquisition as
cycle 0, and R* = ``trk_rate``:

   c   = 2^17 + 511 x R_b           (window centre, units of 2^-17 sample)

   D   = L x 2^17 - c

   adv = floor(D x 2^19 / R*) mod 2^16

   trk_phase_t = (49152 - theta_t + adv) mod 2^16

The constant 49152 (three quarters of a turn) is the reference pattern's own
phase at the window centre. The extrapolation from the window centre to the
load uses the refined rate, so a rate error e (relative) gives a phase error
of about e x (L - c) / (4 R) turn.

Load
~~~~

``trk_rate`` and all sixteen ``trk_phase`` fields change together in the
cycle in which ``trk_load`` is high, and hold until the next load or a core
reset. An acquisition ends with exactly one load, or with none if it was
aborted. The acquisition latency is L - 1023 cycles. It is at most
ceil(32 / LANES) x 1,050 + 200 cycles, which is 8,600 at four lanes.

Timing
~~~~~~

The design starts the first pass four cycles after the capture window
closes and each later pass in the cycle after the previous one ends, so a
pass takes 1,036 cycles. The tail takes 4 x LANES + 82 cycles from the end
of the last pass (its ``res_pass_done`` at the top) to ``trk_load``. The
acquisition latency is therefore 1,036 x ceil(32 / LANES) + 4 x LANES + 85
cycles, and it does not depend on the samples, the rates or the pattern.

.. list-table:: Steps of an acquisition at four lanes
   :header-rows: 1

   * - Step
     - Cycle
   * - ``fe_sync`` (sample 0)
     - 0
   * - Capture window closes (sample 1023)
     - 1023
   * - First pass starts
     - 1027
   * - Last pass ends
     - 9314
   * - Last pass scored, best copy sent
     - 9338
   * - First of the four best reads
     - 9343
   * - Refined rate ready
     - 9370
   * - Last best pair enters the CORDIC, L fixed
     - 9375
   * - ``trk_load`` (L)
     - 9412

L - 1023 is then 8,389 cycles at four lanes. At two, three, five and six
lanes it is 16,669, 11,493, 7,357 and 6,325 cycles.

An ``fe_sync`` belongs to the tail, and starts a new capture without an
abort, if it comes at most 4 x LANES + 83 cycles before the ``trk_load``
of the running acquisition (99 cycles at four lanes). An earlier one
aborts that acquisition.

Configuration
-------------

The controller writes 32 rate fields and the 512-bit pattern into shadow
registers. Any write clears the ``committed`` flag, and the COMMIT command
sets it. An accepted ``fe_sync`` takes the shadow set into the working set
only if it is committed in cycle 2, counted from the ``fe_sync`` cycle as
cycle 0, as a write or COMMIT carried out in that cycle leaves it. Otherwise
it keeps the previous working set, so an acquisition never runs with a partly
written table. The working set is taken before the first replay pass. If the
previous acquisition's tail still uses the working rates, the copy waits
until that tail has loaded. Packet writes to the shadow registers are held
(``pkt_rx_ready`` may fall) from cycle 3 until the copy is made, and in
cycle 3 alone when the shadow set is not taken. A write made during an
acquisition therefore applies to the next one that starts after a COMMIT.

The rates are copied in one cycle and the 64 pattern bytes in the 64 cycles
that follow, and shadow writes stay held until the last byte is copied. An
``fe_sync`` accepted while a copy is pending restarts the copy.

With a committed shadow set and no tail waiting, the rates are copied in
cycle 3 and pattern byte i is read in cycle 4 + i. The top sends it to the
partitions on ``ctl_pattern_write`` in cycle 5 + i, and each partition, which
registers its inputs, writes it into its working pattern in cycle 6 + i: the
partitions' copy takes cycles 6 to 69. A copy that waits for a tail starts
as many cycles later as it waits.

.. list-table:: Defaults after a core reset
   :header-rows: 1

   * - Item
     - Value
   * - r_h
     - 4096 + 256 h (rates 1.0625 to 1.1836)
   * - P
     - bytes 0x33 (bits 1100 repeated from bit 0)
   * - ``committed``
     - 1

Packets
-------

Both directions use the same framing. A packet starts with a header word,
the only word with bit 15 set, followed by a fixed number of payload words
with bit 15 clear. A receiver that has lost its place, after a reset or a
framing error, discards payload words until the next header, so a cut
packet is dropped whole.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 15
     - 1
   * - 14:12
     - opcode
   * - 11:0
     - address or argument

.. list-table:: Commands from the controller
   :header-rows: 1
   :widths: 8 14 18 60

   * - Opcode
     - Name
     - Payload
     - Action
   * - 1
     - RATE
     - 1 word, r in bits 14:0
     - Writes shadow rate field r_h, h = address bits 4:0. Clears ``committed``.
   * - 2
     - PATTERN
     - 1 word, bits 7:0
     - Writes shadow pattern byte i (bits 8i to 8i+7 of P), i = address bits 5:0. Clears ``committed``.
   * - 3
     - COMMIT
     - none
     - Sets ``committed``.
   * - 4
     - BIST
     - none
     - Starts memory BIST on all sixteen SRAMs.
   * - 5
     - READ
     - none
     - Reads the register at the address. The engine answers with one response packet.
   * - 6
     - CLEAR
     - none
     - Clears the sticky status flags.
   * - 0, 7
     - 
     - none
     - Ignored. Sets ``framing_error``.

A payload word where a header is expected is discarded and sets
``framing_error``. A header where a payload word is expected drops the
packet in progress, sets ``framing_error`` and starts the new packet. That
header sets the flag in the cycle in which it is taken, so a CLEAR header
that cuts a packet leaves ``framing_error`` set. After
a reset of either domain the parser is hunting, and payload words before the
first header are discarded without setting ``framing_error``. Commands are
carried out in the order received, and responses leave in the order of their
READ commands. While the response FIFO is full, the parser holds further
commands, and while a working-set copy is pending it holds the payload word
of a RATE or PATTERN packet (see Configuration).

A response is a header with opcode 5 and the register address, then two
payload words with value bits 14:0 and 29:15. Both payload words come from
one sample of the register, taken two ``clk_core`` cycles after the READ
header. With both clocks at their ``func`` periods, no other command queued
and ``pkt_tx_ready`` high, the response header can first be taken at the
11th or 12th rising ``clk_pkt`` edge after the edge that takes the READ
header, as the phase between the clocks varies. In the 175 MHz speed grade,
with ``clk_core`` at 5.714 ns, it is the 10th or 11th. The parser takes at
most one word each ``clk_core`` cycle, and a READ holds it for four further
cycles. When no word is queued ahead of it, no earlier READ is still being
answered and, for a RATE or PATTERN payload, no copy is pending, a command is
carried out at the 7th rising ``clk_core`` edge after the ``clk_pkt`` edge
that transfers its last word.

.. list-table:: Registers (READ addresses)
   :header-rows: 1
   :widths: 14 18 68

   * - Address
     - Name
     - Value
   * - 0x000
     - ID
     - 0x00AC0001
   * - 0x001
     - STATUS
     - bit 0 ``acq_busy``, 1 ``committed``, 2 ``bist_busy``, 3 ``bist_done``, 4 ``bist_pass``,
       5 ``sync_ignored``, 6 ``framing_error``, 7 ``aborted``. Bits 5 to 7 are sticky.
       ``acq_busy`` is high from an accepted ``fe_sync`` through capture, replay and tail
       until the load or an abort.
   * - 0x002
     - BIST_FAIL
     - fail flag of SRAM t in bit t from the last completed run, valid when ``bist_done``
   * - 0x003
     - LOAD_COUNT
     - loads made since reset, 16 bits, wrapping
   * - 0x004
     - LAST_RATE
     - ``trk_rate`` of the last load
   * - 0x005
     - LAST_BEST
     - b of the last load
   * - 0x006
     - LAST_OFFSET
     - delta of the last load, sign-extended
   * - 0x007
     - LAST_LATENCY
     - L - 1023 of the last load
   * - 0x010 + t
     - LAST_PHASE
     - ``trk_phase`` of track t at the last load
   * - 0x020 + h
     - SHADOW_RATE
     - shadow r_h
   * - 0x040 + i
     - SHADOW_PATTERN
     - shadow pattern byte i
   * - others
     - 
     - 0

LOAD_COUNT and the LAST registers read 0 after a core reset until the first
load.

Memory BIST
-----------

Each partition has one March C- engine that tests its four SRAMs in
parallel through their BIST ports, with the elements up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0) over addresses 0 to 255 and
solid data words. A read that differs from the expected word sets the fail
flag of that SRAM, which stays set until the next start. ``A_BIST_EN`` of
all four SRAMs comes from one register per partition. It is set only after
``A_MEN`` has been low for a cycle, the first BIST access comes two cycles
after it is set, and it is cleared one idle cycle after the last access,
because the SRAM allows no access in the cycle before or after
``A_BIST_EN`` changes. ``A_BIST_EN`` is also held set while ``test_mbist``
is high. BIST destroys the captured samples.

BIST starts on a BIST packet or on an Update-DR of the TAP's BIST control
register with bit 0 set. A start while BIST runs is ignored. A start during
capture or replay aborts the acquisition (no load). A start during the tail
waits until its load has been made. ``fe_sync`` is ignored while BIST runs
or waits. When all four engines have finished, ``bist_done`` is set and
``bist_pass`` is set if no fail flag is.

``bist_busy`` is set from an accepted start until all four engines have
finished, so it also covers the wait for a load or for the datapath to
stop. An accepted start clears ``bist_done`` and ``bist_pass``. The fail
flags read as BIST_FAIL and through the TAP change only in the cycle that
sets ``bist_done``, and keep the result of the last completed run until the
next one ends. A start while ``test_mbist`` is high runs like any other.

A run is granted in the cycle after its start when the datapath is idle, and
in the cycle after ``trk_load`` when the start waits for a load. ``bist_done``
is set exactly 2,570 cycles of ``clk_core`` after the grant. Of these, 2,560
carry the ten March C- accesses to each of the 256 addresses, and ten carry
the start to the engines, the setting and clearing of ``A_BIST_EN`` and the
return of ``done``. A run started with the datapath idle therefore keeps
``bist_busy`` high for 2,571 cycles. An ``fe_sync`` is ignored when
``bist_busy`` was high in the cycle before it, so after a run that waited for
the load made in cycle L, ``fe_sync`` is ignored up to cycle L + 2,571 and
accepted from cycle L + 2,572.

Test access port
----------------

The TAP follows IEEE 1149.1 on ``clk_tap`` with ``rst_tap_n`` as TRST. Its
instruction register is 4 bits and captures 0101. Its registers are not on
the scan chains, so it works in every mode.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001 (after reset)
     - 32 bits, 0x0AC00001
   * - BIST_CTRL
     - 1000
     - 1 bit. Update-DR with 1 starts BIST
   * - BIST_STATUS
     - 1001
     - 18 bits captured as {fail[15:0], bist_done, bist_busy}, bit 0 first out
   * - BYPASS
     - 1111 and every other code
     - 1 bit

Capture-DR loads the IDCODE value, the BIST status or, for BIST_CTRL and
BYPASS, a 0. Data and instructions are taken at the rising edge of
``clk_tap`` that leaves Update-DR or Update-IR, and Test-Logic-Reset selects
IDCODE. ``test_tdo`` is low outside Shift-IR and Shift-DR, since the port
has no high-impedance state.

A BIST start from BIST_CTRL leaves the TAP as a request at the rising edge
of ``clk_tap`` that leaves Update-DR, so it needs no further edge and is taken
while ``clk_tap`` is stopped in Run-Test/Idle. A start made while a request
is still open waits in the TAP until the core has answered that request, and
several starts made while one waits give one run. The TAP sees every core
reset through ``up`` and ``linked`` flags of its own and of the core, kept as
on the packet link (Crossings). From a core reset until that link has
reopened, every start from the TAP is dropped, whether it waits, has been
requested or is made in that time.
``bist_busy`` and ``bist_done`` reach the TAP through synchronizers, two to
three ``clk_tap`` cycles late. The fail flags are taken into the TAP once,
in the cycle in which the synchronized ``bist_done`` first shows high, since
the core holds them from that cycle until the next run ends, and a run
lasts far longer than the synchronizers. BIST_STATUS returns zero fail bits
while the synchronized ``bist_done`` is low.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``fe_sync`` during capture or replay
     - Acquisition aborted, no load, ``aborted`` set; new capture starts.
   * - ``fe_sync`` during the tail
     - New capture starts. The tail loads its own result, computed with its
       own working rates.
   * - ``fe_sync`` during BIST or while a start waits
     - Ignored, ``sync_ignored`` set.
   * - Rate or pattern write during an acquisition
     - Written to the shadow set only. Used by the next acquisition that
       starts after a COMMIT.
   * - ``fe_sync`` while a rate table is half written
     - ``committed`` is clear, so the working set is kept.
   * - BIST start during capture or replay
     - Acquisition aborted, no load, ``aborted`` set; BIST runs.
   * - BIST start during a working-set copy
     - Acquisition aborted, no load, ``aborted`` set, and BIST runs. The copy
       completes, and the next acquisition uses the copied set unless shadow
       writes have been committed since.
   * - BIST start during the tail
     - BIST waits for the load, then runs.
   * - BIST start by packet and TAP together, or during BIST
     - One BIST run.
   * - READ of a register in the cycle it changes
     - The order is free: the old or the new value is returned. Both payload
       words carry the same value.
   * - Rate or pattern write in the cycle of an accepted ``fe_sync`` or in one
       of the two cycles after it
     - The write lands and clears ``committed``, so the working set is kept
       for this acquisition.
   * - COMMIT in the cycle of an accepted ``fe_sync`` or in one of the two
       cycles after it
     - The shadow set is copied for this acquisition.
   * - COMMIT while a copy is pending
     - Carried out at once. The pending copy is not changed.
   * - Sticky status event in the cycle of CLEAR
     - The flag stays set.
   * - BIST start from the TAP in flight during a reset of the TAP or the
       core
     - Dropped unless the core has already accepted it (see Reset of one
       domain alone).

Partition interface
-------------------

A partition (``acq_group``) serves four tracks. It holds their SRAMs, the
capture packers, the replay stream and its coefficient stages, ``LANES``
lanes, the result and best registers, the pattern register and one BIST
engine. Every input is registered at the partition's edge and every output
is driven by a register.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``grp_sample[31:0]``, ``grp_sync``
     - in
     - The four tracks' samples (track 4k+j in bits 8j+7 to 8j) and the sync strobe, straight from ``fe_``.
   * - ``ctl_sync_enable``
     - in
     - Level. A registered ``grp_sync`` starts a capture if the registered ``ctl_sync_enable`` is high in the same cycle.
   * - ``ctl_abort``
     - in
     - Pulse. Stops capture or replay and returns to idle without results.
   * - ``ctl_pattern_write``, ``ctl_pattern_address[5:0]``, ``ctl_pattern_data[7:0]``
     - in
     - Writes one byte of the working pattern.
   * - ``ctl_pass_start``, ``ctl_pass_rate[LANES*15-1:0]``, ``ctl_lane_enable[LANES-1:0]``
     - in
     - Pulse with the pass's rate fields (lane l in bits 15l+14 to 15l) and enables.
   * - ``ctl_best_copy``, ``ctl_best_lane[2:0]``
     - in
     - Pulse. Copies the named lane's result registers into the best registers.
   * - ``ctl_best_read``
     - in
     - Pulse. Streams the best registers.
   * - ``res_capture_done``
     - out
     - Pulse once word 255 of the capture is written.
   * - ``res_pass_done``
     - out
     - Pulse at the end of a pass, in the cycle before its first result word.
   * - ``res_valid``, ``res_best``, ``res_i[19:0]``, ``res_q[19:0]``
     - out
     - Result stream. After a pass, LANES x 4 words in consecutive cycles, lane-major and track-minor, with ``res_best`` low. After ``ctl_best_read``, 4 words, tracks 0 to 3, with ``res_best`` high.
   * - ``bist_start``
     - in
     - Pulse. Starts the March C- engine.
   * - ``bist_busy``, ``bist_done``, ``bist_fail[3:0]``
     - out
     - Engine running; finished (held until the next start); fail flag per SRAM.
   * - ``test_mode``, ``test_scan_en``, ``test_mbist``
     - in
     - Static test inputs, never registered.
   * - ``test_scan_in[5:0]``, ``test_scan_out[5:0]``
     - in, out
     - Scan chains.

The top starts a pass only after ``res_capture_done`` or ``res_pass_done``,
sends a best copy for a pass before the next pass ends, and sends
``ctl_abort`` in the same cycle as ``bist_start``. Partitions run in lock
step, so the top follows ``u_group0``'s status outputs.

``ctl_sync_enable`` leaves reset high, so the top and the partitions accept
the first ``fe_sync`` after a reset alike. A capture that ``grp_sync``
starts leaves the result and best registers and any result stream as they
are, because the tail of the previous acquisition may still copy and read
them. After it has scored the last pass, the top sends ``ctl_best_read``
four times and takes the best words of ``u_group<k>`` from the k-th stream
only. The first read follows the last copy by five cycles, and each
further one comes two cycles after the last word of the previous stream.
