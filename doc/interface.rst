Anticosti-MCB interface
=======================

Anticosti-MCB is seen from the board through 42 signal pins: two sample
ports, a 4-bit host link, a time-mark input, an epoch strobe output, reset and
scan. This manual gives every pin, packet, word map and ordering rule that a
board designer, a host programmer or a verification engineer needs. Sizes that
follow the tap count are given for ``TAPS`` taps per channel. ``TAPS`` is a
multiple of 4 between 20 and 28, and the value chosen for the chip is stated in
the specification.

Numbers are little-endian in bit order: bit 0 is the least significant bit of
a field. Signed fields are two's complement.

Chip pins
---------

All signal pins are 3.3 V CMOS through the kit's I/O cells. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``. Every output is specified
into 10 pF.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - north (east end)
     - own
     - 137 MHz core clock (7.299 ns)
   * - ``sample_clk``
     - in
     - west
     - own
     - 16.368 MHz sample clock, forwarded by the RF front end with the data
   * - ``sample_l1_i[3:0]``, ``sample_l1_q[3:0]``
     - in
     - west
     - ``sample_clk``
     - L1 sample, signed I and Q, captured on the rising edge
   * - ``sample_l2_i[3:0]``, ``sample_l2_q[3:0]``
     - in
     - west
     - ``sample_clk``
     - L2 sample, signed I and Q, captured on the rising edge
   * - ``host_clk``
     - in
     - east
     - own
     - 25 MHz host link clock (40.0 ns)
   * - ``host_rx_frame``
     - in
     - east
     - ``host_clk``
     - high for every nibble of a packet from the host
   * - ``host_rx_data[3:0]``
     - in
     - east
     - ``host_clk``
     - packet nibble from the host
   * - ``host_tx_frame``
     - out
     - east
     - ``host_clk``
     - high for every nibble of a packet to the host
   * - ``host_tx_data[3:0]``
     - out
     - east
     - ``host_clk``
     - packet nibble to the host
   * - ``time_mark``
     - in
     - north
     - none
     - asynchronous time-mark input, rising edge is stamped
   * - ``epoch_strobe``
     - out
     - north
     - none
     - high for 64 core cycles from each epoch end
   * - ``rst_n``
     - in
     - south
     - none
     - asynchronous reset, active low
   * - ``test_mode``
     - in
     - south
     - static
     - 0 in operation, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - south
     - ``core_clk``
     - scan shift enable
   * - ``scan_in[3:0]``
     - in
     - south
     - ``core_clk``
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - south
     - ``core_clk``
     - scan chain outputs, each driven by a top-level flop

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Input delay (min, max)
     - Output delay (min, max)
   * - sample inputs
     - rising ``sample_clk``
     - 2.0 ns, 27.0 ns
     - 
   * - ``host_rx_*``
     - rising ``host_clk``
     - 2.0 ns, 16.0 ns
     - 
   * - ``host_tx_*``
     - rising ``host_clk``
     - 
     - 0.0 ns, 20.0 ns into 10 pF
   * - ``scan_in``, ``scan_out`` (shift mode)
     - rising ``core_clk`` at 25 MHz
     - 2.0 ns, 16.0 ns
     - 0.0 ns, 20.0 ns into 10 pF

``time_mark`` must stay high and then low for at least two ``sample_clk``
periods each (122 ns). ``epoch_strobe`` is driven from a ``core_clk`` register
and has no timing relation to any other pin.

Reset
-----

``rst_n`` is the only reset. Low on ``rst_n`` puts all three clock domains in
reset at once, without a clock. Each domain leaves reset on its own clock,
two rising edges after ``rst_n`` is high, through its own synchronizer. The
minimum low time of ``rst_n`` is 250 ns, four ``sample_clk`` periods, with
all three clocks running. This covers the longest synchronizer and handshake
that the reset must clear: the sample-word toggle and the time-mark toggle,
each of which needs two ``sample_clk`` edges and two ``core_clk`` edges to
settle.

What reset does in each domain:

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared by reset
     - Not cleared
   * - ``core_clk``
     - channel enables (all 24 channels disabled), restart bits (all set),
       history state of each channel (empty), lane schedules and pending
       blocks, sample-buffer write pointer, slot wheel, epoch timer (block 0,
       epoch 0), epoch length (32 blocks), prompt floor (256), packet decoder,
       measurement queue, estimator, status flags, both FIFO pointers on the
       core side
     - contents of all SRAMs: sample buffers, ``u_acc``, ``u_hist``, ``u_ref``
   * - ``sample_clk``
     - sample packing counter, sample count, held-word toggle, time-mark
       synchronizer and stamp toggle
     - the held sample words
   * - ``host_clk``
     - receive framer, receive FIFO write pointer, transmit FIFO read pointer,
       transmit framer
     - FIFO storage

SRAM contents are undefined after reset. The host must write every context
word of a channel and load the reference table before it enables the channel.
A channel leaves reset disabled, so nothing is measured or sent until the host
enables a channel.

Release order. The three domains leave reset in any order. No port accepts a
transfer until the logic behind it is out of reset:

* the sample domain starts counting and packing samples only after the core
  domain is out of reset (a synchronized core-ready flag), so sample 0 is the
  first sample captured after both are out of reset;
* the host receive framer ignores ``host_rx_frame`` until both the host and
  core domains are out of reset, and a packet already in progress when it
  starts listening is discarded up to the next low on ``host_rx_frame``,
  without an error bit;
* ``host_tx_frame`` stays low while either domain is in reset.

The first nibble of a packet may arrive on the third rising ``host_clk`` edge
after ``rst_n`` rises, with ``host_rx_frame`` low on the second edge. A packet
that starts earlier is discarded up to the next low on ``host_rx_frame``.
Sample 0 is the sample captured on the third or fourth rising ``sample_clk``
edge after ``rst_n`` rises: the third when the first edge comes after the
core-ready flag is set, on the third ``core_clk`` edge after ``rst_n`` rises,
and the fourth otherwise. Both counts start at the first edge that meets the
recovery time of the reset synchronizers, with ``core_clk`` running. The host can tell that both are out of
reset by sending a status request and waiting for the reply.

Sample ports
------------

Each band delivers one sample per ``sample_clk`` rising edge. A sample is an
8-bit byte ``{I[3:0], Q[3:0]}`` with I in bits 7 to 4. Eight successive samples
are packed into a 64-bit word, sample n of the word in bits ``8n+7`` to
``8n``, the earliest in bits 7 to 0. Sample index S counts from 0 at the first
sample after reset and is shared by both bands. Word w holds samples ``8w`` to
``8w+7``, and block b holds words ``64b`` to ``64b+63`` (samples ``512b`` to
``512b+511``). Word w is stored at sample-buffer address ``w mod 256``, so the
buffers keep the last four blocks.

Block b is complete when its last word is written into both buffers. That is
one to two ``sample_clk`` periods plus 5 to 14 core cycles after the capture
of its last sample.

Host link
---------

The link carries packets of nibbles in each direction. A packet is sent as
consecutive nibbles, one on each rising ``host_clk`` edge, with ``*_frame`` high
for every nibble of the packet and low for at least one cycle between
packets. The most significant nibble of each field is sent first. The first
two nibbles are the packet type. Fields follow in the order of the tables
below. There is no flow control in either direction.

Packets from the host
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields after the type, in order
     - Nibbles
   * - 0x01
     - ``CHAN_CTRL``
     - channel (8), control (8)
     - 6
   * - 0x02
     - ``CARR_RATE``
     - channel (8), carrier rate (32)
     - 12
   * - 0x03
     - ``CODE_RATE``
     - channel (8), code rate (32)
     - 12
   * - 0x04
     - ``CODE_SEL``
     - channel (8), code select (32)
     - 12
   * - 0x05
     - ``CARR_PHASE``
     - channel (8), carrier phase (32)
     - 12
   * - 0x06
     - ``CODE_PHASE``
     - channel (8), code phase (32), generator state (48)
     - 24
   * - 0x10
     - ``EPOCH_CFG``
     - epoch length in blocks (8), prompt floor (24)
     - 10
   * - 0x11
     - ``REF_WRITE``
     - address (8), value (16)
     - 8
   * - 0x12
     - ``STATUS_REQ``
     - none
     - 2
   * - 0x13
     - ``HIST_READ``
     - lane (8), ``u_hist`` word (8)
     - 6

Channel numbers are 0 to 23. Channel c belongs to lane ``c / 6`` and is local
channel ``c mod 6`` there.

``CHAN_CTRL`` control byte:

.. list-table::
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - 0
     - enable
     - 1 runs the channel
   * - 1
     - band
     - 0 for L1 C/A, 1 for L2 CM
   * - 3:2
     - reserved
     - carried to the lane, ignored (reserved for the smoothing weight)
   * - 7:4
     - reserved
     - carried to the lane, ignored

Channel words:

.. list-table::
   :header-rows: 1

   * - Word
     - Owner
     - Format
   * - carrier rate
     - host
     - signed, cycles per sample times 2\ :sup:`32`
   * - code rate
     - host
     - unsigned, chips per sample times 2\ :sup:`32` (nominal 2\ :sup:`28`,
       1.023 Mchip/s)
   * - code select
     - host
     - L1 C/A: not used. L2 CM: initial state of the 27-stage register in
       bits 26:0. Other bits are ignored.
   * - carrier phase
     - lane
     - unsigned, cycles times 2\ :sup:`32`
   * - code phase
     - lane
     - unsigned fraction of a chip times 2\ :sup:`32`
   * - generator state
     - lane
     - L1 C/A: G1 in bits 9:0, G2 in bits 19:10. L2 CM: register in bits
       26:0, chip count (0 to 10229) in bits 40:27, CL slot flag in bit 41.
       The bits up to 41 that the band does not use are kept through each
       save, and bits 47:42 are saved as 0.

``EPOCH_CFG`` sets the epoch length, 16 or 32 blocks (0.5 or 1 ms), and the
prompt floor. Any other length is a field error and the packet is ignored. A
new length takes effect at the next epoch start. A new prompt floor applies
at once, to every weak test made after the packet. A prompt floor of 0 is
taken as 1.

``REF_WRITE`` writes one entry of the reference correlation table.

``STATUS_REQ`` asks for one ``STATUS`` packet.

``HIST_READ`` reads one word of a lane's ``u_hist`` (see the word map under
Shapes) and returns it in a ``HIST_DATA`` packet. The read shares the lane's
``est_`` port with the estimator and waits while a fit reads. A lane above 3 is
a field error.

Packets to the host
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Fields after the type, in order
     - Nibbles
   * - 0x81
     - ``PROMPT``
     - channel (8), epoch (16), flags (8), prompt I (24), prompt Q (24)
     - 22
   * - 0x82
     - ``FIT``
     - channel (8), epoch (16), result (8), code-phase error (16), LOS
       amplitude (16), reflection delay (16), reflection amplitude (16)
     - 26
   * - 0x83
     - ``TIME_MARK``
     - sample count (32)
     - 10
   * - 0x84
     - ``STATUS``
     - errors (16), epoch (16), longest lane round (16), longest fit (16),
       estimator busy cycles in the last epoch (24)
     - 24
   * - 0x85
     - ``HIST_DATA``
     - lane (8), word (8), data (64)
     - 22

``PROMPT`` is sent for every enabled channel at every epoch end that the
channel took part in. The epoch field of a ``PROMPT`` or ``FIT`` is the number
of the epoch that ended, 0 for the first epoch after reset. Prompt I and Q are the raw epoch sums of the prompt tap,
saturated to 24 bits. Flags:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - partial
     - the epoch was not fully accumulated (restart, or a block skipped by an
       overrun); the history is not updated and no fit follows
   * - 1
     - weak
     - the larger of abs(prompt I) and abs(prompt Q) is below the prompt
       floor; the history is not updated and no fit follows
   * - 2
     - updated
     - the shape was written into the history and a fit is requested
   * - 7:3
     - 
     - zero

``FIT`` result byte: iterations run (bits 2:0, 1 to 4), status (bits 5:4: 0
two paths fitted, 1 line of sight only, 2 no fit), bits 7:6 and 3 zero. The
code-phase error is the line-of-sight delay against the prompt tap in units of
2\ :sup:`-12` chip, signed, positive when the signal is late. Amplitudes are
signed in units of 2\ :sup:`-14` (1.0 is 16384) of the prompt. The reflection
delay is unsigned in units of 2\ :sup:`-12` chip. With status 1, reflection
delay and amplitude are 0. With status 2, every field after the result byte is
0.

``TIME_MARK`` carries the sample count S of the mark (see Time marks).

``STATUS`` error bits are sticky and cleared by the ``STATUS`` packet that
reports them. A ``STATUS`` reports the errors of every packet that the host
sent before its ``STATUS_REQ``. The bits are:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 3:0
     - overrun in lane 3 to 0
   * - 7:4
     - lane-owned write dropped in lane 3 to 0 (the channel was enabled)
   * - 8
     - framing error: a packet shorter or longer than its type
   * - 9
     - unknown packet type
   * - 10
     - field error (bad epoch length, channel above 23, lane above 3)
   * - 11
     - receive FIFO overflow
   * - 12
     - time mark lost (closer than 8 samples to the previous one)
   * - 15:13
     - zero

The longest lane round is the most core cycles that any lane has taken from
the start of a block to the end of its last channel's dump, since reset. The
longest fit is the most core cycles of one fit since reset. The busy count is
the number of core cycles in which the estimator worked during the last
complete epoch. The epoch field is the epoch in progress. A lane's round ends
when its ``stat_busy`` falls, and the round figure saturates at 16 bits. The
fit figures count from the start of a fit to its result, without any wait for
the queue. These figures are how the throughput and the fit budget
are measured.

Errors and framing
~~~~~~~~~~~~~~~~~~

A packet takes effect only when ``host_rx_frame`` falls after exactly the
number of nibbles that its type gives. A packet that ends early or runs long
is discarded whole and sets the framing error. A packet of unknown type is
discarded and sets its own error bit only, whatever its length. A packet of
fewer than two nibbles is a framing error. If the receive FIFO is full when a nibble
arrives, the nibble is lost, the packet in progress is discarded, and the
overflow bit, not the framing bit, is set when that packet's end is
decoded. The receive FIFO, with
the decoder's entry register behind it, holds 65 entries. The FIFO holds 64 entries, one for each nibble and
one for each packet end, which is one longest packet (25 entries) and more than
the 16 nibbles that can arrive while the lane holds ``cfg_ready`` low.

Packets to the host are sent back to back with one idle cycle between them.
The order among packets to the host is set by the measurement queue (see
Ordering). The decoder holds the next packet until the reply to a
``STATUS_REQ`` or ``HIST_READ`` is in the queue, so replies come in request
order, and a long run of requests against a full queue can overflow the
receive FIFO. A host that keeps at most four ``STATUS_REQ`` or ``HIST_READ``
packets outstanding, each reply taking about 23 ``host_clk`` cycles to send,
never overflows it.

Configuration rules
-------------------

Host-owned words (rates, code select, enable, band) can be written at any
time. A rate or code select write reaches ``u_acc`` at once and takes effect at
the channel's next context load. Enable and band are held in flops in the
lane.

Lane-owned words (carrier phase, code phase with generator state) are
accepted only while the channel is disabled. A write to an enabled channel is
dropped and sets the lane's dropped-write bit.

Disable. A ``CHAN_CTRL`` with enable 0 for a channel that the lane is running
takes effect at once, and the block in progress for it is either abandoned or
completed whole. While the block loads its context, correlates, or waits for
the shape unit at the end of an epoch, it is abandoned with no dump, no shape
update, no ``PROMPT`` and no context save. Once its dump has begun (the first
tap read, or at the end of an epoch the prompt read for the shape unit), the
block is completed, with its dump, its shape update and ``PROMPT`` and the
save of all five lane-owned words, within 90 core cycles. In both cases the
lane then goes on with the next channel, and the disabled channel is not run
again until it is enabled. The lane-owned words hold what the host last
wrote, or what the last completed block saved. Lane-owned writes are accepted
from the cycle after the disable is accepted on ``cfg_``. A lane-owned write
that arrives while the channel's block is being completed waits until its
save is written.

Restart. A channel's restart bit is set by reset, by a ``CHAN_CTRL`` that
enables it or changes its band, and by every ``CODE_SEL``, ``CARR_PHASE`` and
``CODE_PHASE`` write. A restarted channel:

* starts with an empty code delay line (no replica on any tap until it
  fills, 2 x (``TAPS`` - 1) + 1 samples);
* writes its first block's sums into ``u_acc`` instead of adding them;
* reports the epoch that contains that block as partial;
* writes the shape of its first epoch that is neither partial nor weak into
  all three history slots, and later shapes by the smoothing rule.

A ``CHAN_CTRL`` that leaves enable and band as they were does not restart the
channel, and a dropped write restarts nothing. A restart that arrives while
the channel's block is in flight applies from the channel's next block, so
the epoch of the block in flight updates the history as usual, and the
history is taken as empty from the next block on. The restart bit is cleared
when the lane starts the channel's first block. Reset leaves the band as it
was.

Channel scheduling
------------------

Each lane runs its six channels in order 0 to 5 for each block. A block
becomes available to the lanes when it is complete (``blk_valid``). A lane
that is idle starts the block at once. A lane that is busy keeps one pending
block. If a second block arrives while one is pending, the older pending
block is skipped, the newer one takes its place, the lane's overrun bit is
set, and the epoch that contains the skipped block is reported partial for
every enabled channel of the lane. If the skipped block is the last of its
epoch, that epoch ends without a ``PROMPT`` on any channel of the lane, and
the next epoch starts afresh. A lane that is held at a dump, waiting for the
measurement queue, until the third block after the one in progress is
announced reads words that the writer is refilling. Every channel that ends
its correlation of that block after this announcement reports the block's
epoch partial. The lane reaches local channel 0 when it starts the block,
and each later channel once the channel before it has saved its context or,
being disabled, been passed over. A channel whose enable is 0 when the lane
reaches it is skipped with no context load. A channel that is enabled while
its lane runs a block takes part in that block if the lane has not yet
reached it.

Correlation
-----------

Per sample, for each enabled channel:

1. Carrier wipe-off. The top 4 bits of the carrier phase, p, select
   ``c = round(7 cos(2 pi p / 16))`` and ``s = round(7 sin(2 pi p / 16))``.
   The wiped sample is ``I' = I c + Q s`` and ``Q' = Q c - I s`` (8 bits
   signed). The phase then advances by the carrier rate, modulo 2\ :sup:`32`.
2. Code. The code phase advances by the code rate. Each carry out of bit 31
   advances the generator by one chip.
3. Replica. The generator's output chip enters a delay line that shifts once
   per sample. Tap k (0 to ``TAPS`` - 1) sees the chip delayed by 2k samples.
   The prompt tap is ``TAPS/2``, so tap k lies ``(k - TAPS/2) / 8`` chip from
   the prompt at the nominal rate, and tap 0 is the earliest.
4. Taps. Each tap adds ``(I', Q')`` when its chip is 0 and subtracts it when
   its chip is 1, into 17-bit I and Q accumulators. A tap whose chip is in an
   L2 CL slot, or not yet filled after a restart, adds nothing.

The order within a sample is: the replica of the current delay line is used,
then the generator's current output chip shifts into stage 0, and the carrier
and code phases advance. Tap k therefore carries the chip of ``2k + 1``
samples earlier, and after a restart tap k is empty for ``2k + 1`` samples.

L1 C/A generator: G1 with feedback ``x^10 + x^3 + 1`` and G2 with
``x^10 + x^9 + x^8 + x^6 + x^3 + x^2 + 1``, each shifting towards bit 9, the
output chip being ``G1[9] xor G2[9]``. The host sets the satellite through
G2 in the generator state, with G1 at all ones and G2 at the satellite's
initial state for the code's first chip.

L2 CM generator: the 27-stage modular shift register of the GPS L2C
definition. Bit ``n - 1`` of the register holds stage n, and the code select
word is the published initial state with stage 1 in bit 0. Each shift moves
the register towards bit 0. The output is bit 0, which enters bit 26, and for
each feedback tap t in 3, 4, 5, 6, 9, 11, 13, 16, 19, 21 and 24, bit ``t - 1``
takes bit t exclusive-or the output. L1 C/A registers likewise hold stage n in
bit ``n - 1``, shift towards bit 9 and take the feedback into bit 0. The chip
rate of the code NCO is the combined
rate of 1.023 Mchip/s. Chips alternate between CM and CL slots, starting with
CM when the CL slot flag is 0. In a CM slot the output is the register's
output, and the register shifts when the slot ends. In a CL slot the replica
is empty. After 10230 CM chips the register is reloaded from the code select
word. The chip count counts CM shifts since the last reload, and the reload
takes the place of the shift at the end of CM chip 10229.

Epoch sums. At the end of each block the lane adds the tap accumulators into
32-bit signed epoch sums in ``u_acc``, or writes them if the block is the
first that the lane runs in its epoch (the first of the epoch, or the first
after blocks skipped by an overrun) or the channel's first after a restart.

Shapes
------

At the end of each epoch, the final epoch sums of each channel go to the
lane's shape unit. With prompt sums ``(PI, PQ)`` and tap sums ``(TI, TQ)``:

1. Weak test. If ``max(abs(PI), abs(PQ))`` is below the prompt floor, the
   epoch is weak.
2. Normalization shift. With M = ``max(abs(PI), abs(PQ))`` and L its bit
   length, ``s = L - 11``, so that M shifted by s lies in [1024, 2047]. A
   negative s is a left shift. Then ``pi = PI >>> s``, ``pq = PQ >>> s``, and
   for each tap ``ti = sat14(TI >>> s)`` and ``tq = sat14(TQ >>> s)``, where
   sat14 saturates to [-8192, 8191] and ``>>>`` is an arithmetic shift.
3. ``m = pi*pi + pq*pq``, which lies in [2\ :sup:`20`, 2\ :sup:`23`), and
   ``r = floor(2^37 / m)``, which fits in 18 bits.
4. For each tap ``n = ti*pi + tq*pq`` and
   ``shape = sat16((n * r) >>> 23)``, where sat16 saturates to
   [-32768, 32767]. The prompt tap's shape is forced to 16384 (1.0).
5. Smoothing. ``smooth = smooth + ((shape - smooth) >>> 3)`` in 16 bits, the
   difference taking 17 bits, so that the result lies between the old
   smoothed value and the shape, once the history is filled. On the first
   good epoch after a restart, newest, previous and smoothed shapes are all
   set to the new shape.

A shape is 16 bits signed with 1.0 at 16384.

``u_hist`` word map
~~~~~~~~~~~~~~~~~~~

With W = ``TAPS/4`` words per shape, channel c (local, 0 to 5) has slot 0 at
word ``3Wc``, slot 1 at ``3Wc + W`` and the smoothed shape at ``3Wc + 2W``.
Word j of a shape holds taps ``4j`` to ``4j+3``, tap ``4j+i`` in bits
``16i+15`` to ``16i``. Slots 0 and 1 alternate as the newest shape, and the
first shape after a fill goes into slot 1. Words
above ``18W - 1`` are unused.

``u_acc`` word map
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Words
     - Content
   * - ``32c + k``, k below ``TAPS``
     - epoch sum of tap k of local channel c: I in bits 31:0, Q in bits 63:32
   * - ``192 + 8c + 0``
     - carrier rate
   * - ``192 + 8c + 1``
     - code rate
   * - ``192 + 8c + 2``
     - code select
   * - ``192 + 8c + 3``
     - carrier phase
   * - ``192 + 8c + 4``
     - code phase
   * - ``192 + 8c + 5``
     - generator state (48 bits)
   * - ``192 + 8c + 6``, ``192 + 8c + 7``
     - code delay line, stage s with its chip in bit ``2s`` and its valid
       bit in bit ``2s + 1``, stages 0 to 31 in word 6 and 32 onwards in
       word 7

Estimator
---------

For each channel whose ``PROMPT`` has the updated flag, the estimator fits the
smoothed shape ``y_k`` with a line-of-sight path and one reflected path:

``model_k = a R(x_k - tau) + b R(x_k - tau - d)``, with ``x_k = (k - TAPS/2) / 8``

R is the reference correlation table: entry i (0 to 255) is R at
``(i - 128) / 64`` chip, signed, 1.0 at 16384, and entries outside 0 to 255
read as 0. Between entries R is interpolated linearly, so that the model is
continuous in tau and d. Its slope is the difference of the two entries either
side of the argument, times 64 per chip.

The fit starts from ``tau = 0``, ``a = 1``, ``d = 0.5`` chip and ``b = 0.25``,
and runs Gauss-Newton iterations on the four parameters (tau, a, d, b). Each
iteration solves the normal equations of the residual ``y_k - model_k`` and
updates the parameters. The fit stops after four iterations, or earlier once
``abs(delta tau)`` is below 2\ :sup:`-12` chip. The equations are solved by
elimination in the order tau, a, d, b without row exchange, and a pivot fails
when it is not above 2\ :sup:`-10` of the largest diagonal entry or is below
2\ :sup:`-14`.

Line-of-sight fallback. A four-parameter iteration whose solve fails changes
no parameter, and the fit drops to the two parameters (tau, a) with
``b = 0`` and ``d = 0``. After a four-parameter update, the fit drops to them
likewise when ``abs(b)`` is below 1/32 or d lies outside [1/16, 1.5] chip,
and the stop rule is not applied to that iteration. Status is then 1, and at
least one two-parameter iteration follows unless the drop came on the fourth.
A two-parameter iteration whose solve fails, or after which a is not
positive, ends the fit with status 2. A fit that does not converge within four
iterations reports its last values with its status. Every iteration, failed
or not, counts in the iteration field.

Fits are served in channel order, starting after the last channel served,
once per request. A request for a channel whose fit has not started replaces
the older one (one pending request per channel). A request that arrives in the
cycle in which its channel's fit starts is merged into that fit, which then
reports the new epoch. The fit reads the smoothed shape once, at its start.

Fit arithmetic
~~~~~~~~~~~~~~

The fit is specified bit for bit, and the ``FIT`` fields must equal those of
the reference model exactly. A tolerance against an exact fit cannot be held
on every shape, because a fit that runs four iterations without converging
carries each rounding difference into its next step and magnifies it, and a
decision near one of its limits (the stop rule, the fallback, the pivot test)
can go either way.

All quantities are two's complement integers. ``>>>`` is an arithmetic shift
right (rounding towards minus infinity), and ``sat_n`` saturates to n bits
signed.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Unit
     - Range
   * - tau, d
     - 2\ :sup:`-16` chip
     - 20 bits, saturated after each update
   * - a, b
     - 2\ :sup:`-14`
     - -65535 to 65535, limited after each update
   * - shape ``y_k``, table entries, values V
     - 2\ :sup:`-14`
     - 16 bits
   * - slopes S
     - 2\ :sup:`-9` per chip
     - 16 bits, saturated
   * - Jacobian ``J0``, ``J2``
     - 2\ :sup:`-14` per chip
     - 17 bits, saturated
   * - Jacobian ``J1``, ``J3``, residual r
     - 2\ :sup:`-14`
     - 17 bits, saturated
   * - sums of the normal equations and the solve
     - 2\ :sup:`-24` (chip and per chip as the parameters need)
     - 32 bits, saturated after each addition

Each iteration runs the steps below. In a two-parameter iteration b and d are
0, and only the rows and columns of tau and a are solved.

1. Table. For tap k and a path with delay ``u`` (tau for the direct path,
   tau + d for the reflected one), the position is
   ``p = 1024 (128 + 8 (k - TAPS/2)) - u`` in 2\ :sup:`-10` of an entry.
   With ``i = p >>> 10``, ``f = p mod 1024`` and ``D = R[i+1] - R[i]``, the
   value is ``V = R[i] + ((f D + 512) >>> 10)`` and the slope is
   ``S = sat16(2 D)``.
2. Tap. With Vd, Sd of the direct path and Vr, Sr of the reflected path:
   ``m = 16384 y_k + 8192 - a Vd - b Vr``, ``r = sat17(m >>> 14)``,
   ``s = 256 - b Sr``, ``J0 = sat17((s - a Sd) >>> 9)``, ``J1 = Vd``,
   ``J2 = sat17(s >>> 9)`` and ``J3 = Vr``.
3. Sums. Over the taps in order, ``N_ij += (J_i J_j) >>> 4`` for
   ``i <= j <= 3`` and ``g_i += (J_i r) >>> 4``, each from 0 and saturated
   to 32 bits after every addition.
4. Solve, by Gauss-Jordan elimination on the upper triangle of N with g as
   its fifth column (below).
5. Update. With the solution x, ``tau = sat20(tau + ((x0 + 128) >>> 8))``,
   ``a += (x1 + 512) >>> 10``, ``d = sat20(d + ((x2 + 128) >>> 8))`` and
   ``b += (x3 + 512) >>> 10``, a and b then limited to +-65535. The stop rule
   holds when ``-4096 < x0 < 4096``. The fallback limits are ``abs(b) < 512``,
   ``d < 4096`` and ``d > 98304``.

The solve multiplies 16-bit mantissas. A sum v is taken as ``M 2^E``: shift
the 32-bit v left by the number L of its redundant sign bits (31 for 0 and
-1), take bits 31 to 15 as the 17-bit w, and set ``M = sat16((w >>> 1) +
w[0])`` and ``E = 16 - L``. A product of ``M1 2^E1`` and ``M2 2^E2`` has
``P = M1 M2`` and the shift ``h = E1 + E2 - 24``. In sum units it is
``P >>> -h`` for h below 0 (at most 31 places), ``sat32(P << h)`` for h from
0 to 2, and the saturated value of the sign of P for larger h, unless P is 0.
Its rounded form, used for the pivot row, has ``M = sat16((P >>> 15) +
P[14])`` and ``E = h + 15`` when ``abs(P)`` is at least 2\ :sup:`29`, and
``M = sat16((P >>> 14) + P[13])`` and ``E = h + 14`` otherwise.

For each pivot q in order:

1. The pivot fails when ``N_qq`` is not above ``Nmax >>> 10`` or is below
   1024, where Nmax is the largest diagonal sum of the iteration before the
   solve.
2. The reciprocal of ``N_qq = M 2^E`` is ``floor((2^29 - 1) / M) 2^(19 - E)``.
3. Each entry of the pivot row right of the diagonal, g included, is taken as
   a mantissa and exponent, multiplied by the reciprocal, and replaced by the
   product in sum units. Its rounded form is kept as the step of its column.
4. Each row r below the pivot subtracts, in every column from r onwards and
   in g, the product of its column's step and the pivot row's entry in column
   r as taken in step 3.
5. Each row above the pivot subtracts, in every column right of the pivot and
   in g, the product of its column's step and its own entry in the pivot
   column.

Every subtraction is saturated to 32 bits. After the last pivot the solution
is ``x_i = g_i``.

The outputs are ``sat16((tau + 8) >>> 4)`` for the code-phase error, a and b
saturated to 16 bits, and ``(d + 8) >>> 4`` limited to 0 to 65535 for the
reflection delay.

Against a double-precision fit of the same shape, the fixed-point fit agrees
in status and iteration count on 596 of the 600 noisy two-path shapes of the
model's self-check. Where the exact fit converges with a line-of-sight
amplitude of at least 1/4, the code-phase error is within 1 LSB, the
amplitudes within 4 LSB and the reflection delay within 2 LSB.

Time marks
----------

``time_mark`` is synchronized to ``sample_clk`` by two flops. A mark that
rises more than the first flop's setup time before a ``sample_clk`` edge is
stamped with the index of the sample captured on that edge. A mark that rises
within the setup window of an edge takes that edge's index or the next one.
The stamp is held and passed to
``core_clk`` with a toggle, and a ``TIME_MARK`` packet is queued. A mark that
arrives within 8 samples of the previous stamped mark is lost and sets its
status bit, and a lost mark does not restart that window. Marks before sample
0 are ignored, and so is a level that is already high when the sample count
starts; the next rise after it is stamped. A mark that rises in the sample
period before the edge that captures sample 0 is stamped 0 when that edge is
the fourth after ``rst_n`` rises, and is ignored when it is the third. The
stamp wraps modulo 2\ :sup:`32`.

The chip holds one mark that waits for the measurement queue, and the queue
keeps five of its eight entries for marks. Status and history replies enter
only while at most one entry is taken and fit results and the lanes' events
while at most two are, so together they hold at most three. A ``TIME_MARK``
packet takes 11
``host_clk`` cycles (0.44 us), so marks at the closest spacing of 8 samples
(0.49 us) take 90% of the host link. The other reports then share the rest of
the link and wait, and so do the lanes at their epoch-end dumps, but no report
is dropped.

Epoch timer
-----------

Epoch 0 starts with block 0 and always has the reset length of 32 blocks.
Each later epoch takes the length in force when the last block of the epoch
before it is complete, so an
``EPOCH_CFG`` applies from the next epoch start. The epoch number counts epoch
ends since reset, in 16 bits, and wraps.
``epoch_strobe`` rises in the core cycle after the epoch's last block is
complete and stays high for 64 core cycles.

Ordering
--------

Where two requests can meet on one resource, the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - lane slot against the writer, on one sample buffer
     - never meet: each buffer has a fixed eight-cycle wheel, with the write
       in its own slot (L1 slot 4, L2 slot 0) and lane k reading in slot k
       (L1) or ``4 + k`` (L2)
   * - lane reading a block that the writer is overwriting
     - the writer reuses a block's words four blocks later, and a lane more
       than one block behind skips a block. A lane held at a dump while three
       later blocks are announced reports the block's epoch partial for the
       channels that end their correlation after that (see Channel
       scheduling)
   * - ``cfg_`` write of a ``u_acc`` word against a context load, dump or
       save
     - the write waits (``cfg_ready`` low, at most 80 core cycles) and is then
       written; a host-owned word takes effect at the next load. A
       ``CHAN_CTRL`` does not use ``u_acc`` and is taken at once
   * - host-owned write to the channel in flight
     - written at once, used from the channel's next block
   * - lane-owned write to the channel in flight (or any enabled channel)
     - dropped, dropped-write bit set
   * - disable of the channel in flight
     - the block is abandoned before its dump begins, and completed whole
       after that (see Configuration rules)
   * - ``est_`` read against a shape update of the same lane
     - one ``u_hist`` access per cycle, the shape unit first; the read waits
       (``est_rd_ready`` low). A fit's burst reads a channel's words within
       about 40 cycles of its start, while the next update of that channel is
       at least one epoch minus the fit queue (34,000 cycles) away
   * - full receive FIFO
     - nibble lost, packet discarded, overflow bit set
   * - full measurement queue
     - the lanes' shape-ready events, the estimator's results and the status
       and history reports wait; no report is dropped. Status and history
       reports enter only while at most one entry is taken, fit results and
       the lanes' events while at most two are, so five are left for time
       marks and a host that keeps requests outstanding leaves the lanes
       their share. A lane that waits stops its dump.
   * - sources of the measurement queue in one cycle
     - time mark, then status and history data, then fit result, then the
       lanes' events in turn starting after the lane last served, each
       within its share of the measurement queue
   * - ring buffer overrun (a lane two blocks behind)
     - the older pending block is skipped (see Channel scheduling)
   * - channel restart
     - see Configuration rules
   * - time mark in the same cycle as an epoch end
     - both are reported. The mark's stamp is taken in the sample domain, so
       its value does not depend on the epoch; its packet goes ahead of the
       epoch's ``PROMPT`` packets in the queue
   * - ``REF_WRITE`` during a fit
     - the write waits for the estimator's table port; the fit may see old or
       new entries, so the host loads the table before it enables channels

Lane ports
----------

The lane ``corr_lane`` is hardened once and placed four times. All its ports
are synchronous to ``core_clk``, registered at the lane boundary on both
sides unless stated.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, already synchronized
   * - ``test_mode``
     - in
     - 1
     - forces the clock gates on
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 1
     - scan shift enable and chain input
   * - ``scan_out``
     - out
     - 1
     - chain output
   * - ``smp_req_valid``, ``smp_req_band``, ``smp_req_addr``
     - out
     - 1, 1, 8
     - sample word request (band 0 is L1), from a register
   * - ``smp_take_l1``, ``smp_take_l2``
     - in
     - 1, 1
     - the request is taken at the end of this cycle for that band's buffer
   * - ``smp_rsp_valid``, ``smp_rsp_data``
     - in
     - 1, 64
     - response, three cycles after the take, captured into the lane's input
       register
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1, 1
     - configuration write handshake
   * - ``cfg_chan``, ``cfg_kind``, ``cfg_data``
     - in
     - 3, 3, 80
     - local channel, packet type (1 to 6), packet fields after the channel,
       right-aligned, reserved bits included
   * - ``cfg_floor``
     - in
     - 24
     - prompt floor, static between ``EPOCH_CFG`` packets
   * - ``est_evt_valid``, ``est_evt_ready``
     - out, in
     - 1, 1
     - shape-ready event handshake
   * - ``est_evt_chan``, ``est_evt_epoch``, ``est_evt_flags``
     - out
     - 3, 16, 3
     - local channel, epoch number, ``PROMPT`` flags bits 2:0
   * - ``est_evt_pi``, ``est_evt_pq``
     - out
     - 32, 32
     - raw prompt epoch sums
   * - ``est_rd_valid``, ``est_rd_addr``
     - in
     - 1, 8
     - ``u_hist`` read request
   * - ``est_rd_ready``
     - out
     - 1
     - the read is taken in this cycle
   * - ``est_rd_data_valid``, ``est_rd_data``
     - out
     - 1, 64
     - read data, three cycles after the take
   * - ``blk_valid``
     - in
     - 1
     - one-cycle pulse: a block is complete
   * - ``blk_ring``, ``blk_first``, ``blk_last``, ``blk_epoch``
     - in
     - 2, 1, 1, 16
     - the block's position in the ring (b mod 4), first and last block of its
       epoch, epoch number; valid with ``blk_valid``
   * - ``stat_busy``
     - out
     - 1
     - high from the start of a block to the end of its last dump
   * - ``stat_overrun``, ``stat_cfg_drop``
     - out
     - 1, 1
     - one-cycle pulses: a block skipped, a lane-owned write dropped

``cfg_kind`` and ``cfg_data`` by packet (bits not listed are 0):

.. list-table::
   :header-rows: 1

   * - Packet
     - ``cfg_kind``
     - ``cfg_data``
   * - ``CHAN_CTRL``
     - 1
     - control byte in bits 7:0
   * - ``CARR_RATE``, ``CODE_RATE``, ``CODE_SEL``, ``CARR_PHASE``
     - 2, 3, 4, 5
     - the 32-bit word in bits 31:0
   * - ``CODE_PHASE``
     - 6
     - generator state in bits 47:0, code phase in bits 79:48

Sample request timing. The lane holds its request in ``smp_req_*`` until a
take of the matching band, and may present the next request in the cycle
after the take. The top takes lane k's L1 request in slot k and its L2
request in slot ``4 + k``, and raises ``smp_take_l1`` or ``smp_take_l2`` of
lane k in that cycle whether or not the request is valid. The response comes
exactly three cycles after the take, so four cycles after the request
register, in the lane's input register.
