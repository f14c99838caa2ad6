Anticosti-MCB specification
===========================

Anticosti-MCB is a GNSS correlator that tracks 24 channels on the L1 and L2
bands and measures the multipath error of each. It is built in IHP SG13G2 with
a 137 MHz core clock (7.299 ns) and fits the 80-lead package and pinout of the
dual-frequency baseband chip that it replaces. The RF front end and the host
that closes the tracking loops are separate parts.

Samples of both bands arrive as 4-bit I and Q at 16.368 Msps and fill two
sample ring buffers. Four correlator lanes each serve six channels, one
512-sample block at a time, and accumulate ``TAPS`` complex taps per channel,
spaced 1/8 chip, into epoch sums. At the end of each epoch (16 or 32 blocks,
0.5 or 1 ms) a lane turns each channel's taps into a normalized real shape and
smooths it. A shared estimator then fits a line-of-sight path and one
reflected path to the smoothed shape and reports the corrected code-phase
error. A 4-bit host link carries configuration in and measurements out.

Pins, packets, word maps, reset behaviour and ordering rules are specified in
Anticosti-MCB interface and are not repeated here.

Levels
------

The design has two levels. The lane ``corr_lane`` is hardened once, with its
two SRAMs, and is placed four times in the top level ``anticosti``.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Standard cells, planned
     - Standard cells, synthesized
   * - ``corr_lane``
     - channel sequencer, sample fetch, carrier and code NCOs, tap bank, dump
       pipeline, shape unit, ``u_acc``, ``u_hist``
     - 6,000 at 24 taps
     - 16,680, 18,143 and 19,283 at 20, 24 and 28 taps (first synthesis);
       20,230 at 20 taps in the flow, 17,793 after the arithmetic was
       reworked
   * - ``anticosti``
     - pad ring, sample capture, ``u_sbuf_l1``, ``u_sbuf_l2``, estimator with
       ``u_ref``, host link, packet decoder and configuration, measurement
       queue, epoch timer, reset synchronizers, four ``corr_lane``
     - 7,000 of its own
     - about 32,200 of its own at the first synthesis (estimator 22,287);
       25,373 in the flow after the estimator and queue were reworked,
       24,931 after the queue's entries were made to move

The chip total is planned at about 31,000 cells. The tap count ``TAPS`` (a
multiple of 4 from 20 to 28) sizes the lane more than any other choice, while
throughput does not depend on it. It is set after the first synthesis of both
levels to the value that brings the total nearest 31,000.

The first synthesis (Yosys with the typical Liberty, before scan) put the
chip far above the plan at every tap count: four lanes of 16,680 to 19,283
cells and a top of about 32,200 cells of its own give 99,000 to 109,000 cells
against 31,000. Each step of 4 taps moves the total by about 5,000 cells, so
``TAPS`` is 20, the smallest accepted value and the nearest to 31,000. The
counts under "in the flow" are those of the flow's own synthesis (area
mapping, ABC buffers and ties left out), which the sign-off size check reads.
The planned size is therefore corrected to this first synthesis at 20 taps
(17,793 cells for the lane and 26,819 for the top), and the size limits are
twice it, 36,000 cells for the lane and 54,000 for the top. Both levels are
within them. The lane's area sets its outline (see Floorplan).

Correlator lane
---------------

Channel sequencer and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer takes each block that the epoch timer announces on ``blk_`` and
runs the enabled local channels on it in the order given in Anticosti-MCB
interface, section Channel scheduling. For each channel it loads the context
from ``u_acc``, correlates 512 samples at one sample per cycle, dumps the taps
into the epoch sums and saves the lane-owned words. The context of a channel
is eight words of ``u_acc`` (interface, section ``u_acc`` word map). Host-owned
words are only read by the lane. Lane-owned words (carrier phase, code phase,
generator state and the two code delay-line words) are read at the load and
written back at the end of the dump.

The enable and band of each channel are held in flops in the lane and not in
``u_acc``. Reset clears the enables and sets all restart bits, and a channel
cannot run from a context that the SRAM held at power-up. A restart bit
changes how the channel's first block is accumulated and how its first shapes
enter the history, as given in the interface, section Configuration rules.

The sequencer keeps one pending block. When a second block is announced while
one is pending, the older pending block is skipped and ``stat_overrun`` pulses
for one cycle (interface, section Channel scheduling). The ring buffers keep
four blocks, so a lane that starts a block no more than two block periods after
it is complete always reads it before the writer reuses its words. A lane held
longer inside a block, at a dump that waits for the measurement queue, counts
the blocks announced since it took the block. At the third the writer starts
to refill the block's words, and every channel that ends its correlation after
that reports the epoch partial. The first block that the lane runs in an epoch
writes its sums, so an epoch whose first block was skipped does not add to the
previous epoch's sums.

Sample fetch
~~~~~~~~~~~~

A channel reads one band. The lane presents a request for the next word of the
block on ``smp_req_*``, and the top takes it in the lane's slot of that band's
eight-cycle wheel. The response is in the lane's input register four cycles
after the request register, as the section Pipeline and cycle budgets derives.
A word holds eight samples and the wheel gives the lane one word of each band
per eight cycles, which equals the correlation rate. The lane therefore
holds two words ahead in a small sample buffer, and it requests the first two
words of the next enabled channel during the current channel's dump. The next
channel then starts correlating in the cycle after its context load.

Carrier NCO and wipe-off
~~~~~~~~~~~~~~~~~~~~~~~~

The carrier NCO is a 32-bit phase accumulator advanced by the carrier rate each
sample. Its top 4 bits select a sine and cosine of amplitude 7 from a
16-entry table, and the wipe-off forms ``I'`` and ``Q'`` as the interface
defines in section Correlation. With 4-bit signed inputs the largest result is
80 in magnitude, and the wiped sample fits 8 bits signed.

Code NCO and generators
~~~~~~~~~~~~~~~~~~~~~~~

The code NCO is a 32-bit phase accumulator advanced by the code rate, and each
carry out of bit 31 advances the code generator by one chip. The generator is
either the L1 C/A pair G1 and G2 or the L2 CM register with its CM and CL
slots, chosen by the channel's band. The output chip enters a delay line with
one stage per sample. Tap k sees the chip 2k samples late, so the line has
2 x (``TAPS`` - 1) + 1 stages, 47 at 24 taps and 55 at 28, and fits the 64
stages of the two delay-line context words.

Tap bank
~~~~~~~~

The tap bank holds ``TAPS`` complex accumulators, each a 17-bit I and a
17-bit Q. Each sample adds the wiped sample to a tap, subtracts it or leaves
the tap unchanged, from the tap's replica chip. Over a block the largest sum is
512 x 80 = 40,960, below 2\ :sup:`16`, which 17 bits signed hold. The
bank's clock gate is open only while the lane correlates, and the accumulators
hold their sums through the dump.

Each accumulator adds the wiped sample into its low byte with a ripple carry.
Its upper nine bits can only move by one, so they take the value stepped up,
stepped down or unchanged, chosen by the carry and the sign of the low byte.
The sample path then holds eight bits of carry, and the bank needs fewer
cells than with 17-bit adders.

Dump pipeline
~~~~~~~~~~~~~

At the end of a channel's block a registered ``TAPS``-way mux selects one tap
at a time into a read-add-write pipeline on ``u_acc``. The pipeline has four
stages: address register, SRAM read into the read register at the macro pins,
add, and write back. Because ``u_acc`` has one port, the read of one word and
the write of another alternate, so one word enters every two cycles. The
first block of an epoch, and the first block after a restart, write the tap
sums instead of adding. The 32-bit epoch sums cannot overflow, since 32 blocks
give at most 32 x 40,960, below 2\ :sup:`21`. The adder is therefore 22 bits
wide, and the sums are written sign-extended to 32 bits. The lane-owned
context words are saved as the dump ends.

The mux output is registered before the add, because a ``TAPS``-way mux of 34
bits followed by the two adds would not fit one cycle.

Shape unit
~~~~~~~~~~

The dump of an epoch's last block sends the final sums to the shape unit
instead of writing them back. The prompt tap is dumped first. From the prompt
sums the unit makes the weak test, the normalization shift and the reciprocal
``r = floor(2^37 / m)``, once per channel and epoch. Each tap is then rotated
onto the conjugate prompt and scaled, so that its shape is the real part of
tap x conj(P) / abs(P)\ :sup:`2`, and the prompt is 1.0. The data bit and
the carrier phase cancel in this product, so shapes of successive epochs can
be averaged. The arithmetic, its widths and its saturation are given in the
interface, section Shapes.

At two cycles a tap the unit uses two multipliers, one 14 x 12 for the
projection of a tap onto the prompt and one 27 x 10 for the product of n and
one half of r. Both are radix-4 Booth multipliers. Their prompt and r operands
are registered as Booth digits, so that the recoding is not in the multiplier
path.

Four 16-bit shapes make one ``u_hist`` word. For each word the unit reads the
smoothed shape, writes the new shape over the older of slots 0 and 1, and
writes the smoothed shape updated by
``smooth + ((shape - smooth) >>> 3)``, the fixed weight of 1/8. That is three
``u_hist`` accesses per four taps, well within the eight cycles that the dump
takes for four taps. The first complete shape that is not weak after a
restart is written into all three slots. A weak or partial epoch leaves the
history unchanged.

When the channel is done, the unit raises ``est_evt_valid`` with the channel,
the epoch, the flags and the raw prompt sums, which become a ``PROMPT`` packet
and, with the updated flag, a fit request. The unit's clock gate is open only
at epoch ends.

``est_`` port
~~~~~~~~~~~~~

``u_hist`` has one port, shared by the shape unit and the ``est_`` reads of
the estimator and of ``HIST_READ``. The shape unit has priority, and
``est_rd_ready`` is low in the cycles that it uses the SRAM. Read data
returns three cycles after the take. The outcome when an ``est_`` read meets a
shape update is given in the interface, section Ordering.

``cfg_`` port
~~~~~~~~~~~~~

``cfg_`` delivers whole packet words, reserved bits included. A host-owned
word is written into ``u_acc`` in the first cycle that the SRAM is free, and
``cfg_ready`` is low while a write waits for ``u_acc``, which a context load, a
dump or a save holds. The longest such stretch is a dump followed by the next
context load, at most 80 core cycles. When the dump waits for the shape unit's
reciprocal or for a full measurement queue, ``u_acc`` is free and writes are
taken. A lane-owned word is written only while its channel is disabled, and
otherwise is dropped with a pulse on ``stat_cfg_drop``. A lane-owned word of a
channel that was disabled after its block's dump began waits until that block's
save is written. A ``CHAN_CTRL`` uses no ``u_acc`` cycle and is taken at once.
It updates the enable and band flops and the restart bit. A disable abandons
the channel's block only before its dump begins (interface, section
Configuration rules), so the shape unit never stops in the middle of an
epoch. The frozen lane ignores control bits 7:2, but bits 3:2 reach the shape
unit's spare cells for the late change.

Scan and clock gates
~~~~~~~~~~~~~~~~~~~~

All lane flops are on one scan chain from ``scan_in`` to ``scan_out``. The
lane's two clock gates (tap bank and shape unit) use ``sg13g2_slgcp_1``
through the clock-gate wrapper. Their test enable is ``test_mode``, which
holds them open in shift mode.

Top level
---------

Pad ring
~~~~~~~~

The ring holds 80 pads: 42 signal pads, 10 core VDD, 10 core VSS, 9 I/O VDD
and 9 I/O VSS, with corner cells and fillers. Inputs use ``sg13g2_IOPadIn``
and outputs ``sg13g2_IOPadOut16mA``. The edge of each signal is given in the
interface, section Chip pins, and the number of pads on each edge in the
section Floorplan.

Sample capture
~~~~~~~~~~~~~~

Each band's eight bits are registered at the pads on ``sample_clk`` and packed
into a 64-bit word. A full word is held for eight sample clocks (489 ns, 67
core cycles) while a toggle crosses into ``core_clk`` through a two-flop
synchronizer. The core side then writes both bands' words in their buffers'
write slots, within about 12 core cycles, well before the held word changes.
The sample domain starts packing only when a synchronized flag shows the core
domain out of reset, which makes sample 0 the first sample after both are out
of reset.

Sample buffers
~~~~~~~~~~~~~~

``u_sbuf_l1`` and ``u_sbuf_l2`` each hold 256 words, 2,048 samples or four
blocks. Each has an address register and a read register beside the macro.
One three-bit slot counter drives both wheels. The slot of each lane and of
each write is given in the interface, section Ordering. The two buffers answer
in different slots, so one 64-bit response bus, with a valid bit per lane,
serves all four lanes. Block completion is announced to the lanes and the
epoch timer when the block's last word is written.

Estimator
~~~~~~~~~

The estimator keeps one pending request per channel, with its whole epoch
number, and serves them in
channel order, starting after the channel last served. For each fit it reads
the smoothed shape through the lane's ``est_`` port and runs up to four
Gauss-Newton iterations on the line-of-sight delay and amplitude and the
reflected path's relative delay and amplitude, against the reference table in
``u_ref``. The model, its start values, the stop rule and the line-of-sight
fallback are given in the interface, section Estimator.

It has two 16 x 16 multiply-accumulate units. Each multiplier has two pipeline
stages, and the accumulate loop contains only the adder, because each sum is
saturated as it moves on from the head of the accumulator ring. A 10 x 17
multiplier in three stages interpolates between table entries. A 4 x 4
Gauss-Jordan solver with a pivot check follows each iteration's
accumulation on the same ring and multipliers. The arithmetic is fixed bit
for bit in the interface, section Fit arithmetic. ``u_ref`` has one port,
shared by the fit's reads and ``REF_WRITE``, which waits for a free cycle. The
estimator's main clock gate is open while a fit runs. Register groups that
load in few cycles (parameters, update, tap sums and Jacobian, table values,
the solve's held, raw and step operands, the reciprocal and the largest
diagonal) sit behind clock gates of their own, 25 gates in all with the ring
and the shape store, because a gate costs less than the hold multiplexers.

Every operation of the solve issues three cycles before its ring entry
reaches the accumulator, so that its product arrives with the entry. The
multiplier operands come from registers, two normalizers of two stages each
turn ring entries into 16-bit mantissas for the operands and for the
reciprocal, and the reciprocal takes two quotient bits a cycle. The steps of
a pivot row are written two cycles after their products issue, and in a
four-parameter solve the row below the third pivot reads them in the very
next cycle. This loop has no spare cycle, so its two stages set the
estimator's shortest setup slack. The
result fields are rounded into flops in the cycle before ``res_valid`` rises,
so that the measurement queue takes them straight from flops.

Host link
~~~~~~~~~

The receive framer registers ``host_rx_*`` at the pads on ``host_clk`` and
writes each nibble, and a packet end when the frame falls, into a 64-entry
asynchronous FIFO with Gray-coded pointers. On the core side the packet
decoder checks each packet's length and type and the ranges of its fields. It
sends channel packets to lane ``c / 6`` on ``cfg_`` and ``EPOCH_CFG`` to the
epoch timer and to ``cfg_floor``. ``REF_WRITE`` goes to ``u_ref``, and
``STATUS_REQ`` places a status report in the measurement queue, and
``HIST_READ`` reads a lane's ``u_hist`` through ``est_`` and queues the word.
Channel packets carry their reserved bits through to ``cfg_data``.

The transmit side formats each report of the measurement queue into nibbles
and writes them, with a packet end, into an asynchronous FIFO that holds at
least one longest packet. The transmit framer on ``host_clk`` starts a packet
only when the whole packet is in the FIFO, and ``host_tx_frame`` stays high
through a packet.

Measurement queue
~~~~~~~~~~~~~~~~~

The queue takes the lanes' shape-ready events, fit results, time marks,
status and history data, in the order of priority given in the interface,
section Ordering. A source waits while the queue is full, and no report is
dropped. In a 0.5 ms epoch 24 ``PROMPT`` and 24 ``FIT`` packets take 1,200
host cycles with their gaps, 10% of the link. The lanes' events arrive about
four per 600 core cycles at an epoch end, while the link sends four
``PROMPT`` packets in 92 host cycles (3.7 us, 504 core cycles). The queue
therefore needs only a few entries. It holds eight reports.

Status and history replies enter only while at most one entry is taken, and
fit results and the lanes' events only while at most two are. Sources other
than the time mark therefore hold at most three entries, and five stay free
for marks. Once two entries are taken, a waiting fit or lane event enters
ahead of a pending reply. A host that keeps four requests outstanding
therefore gets the link between the lanes' bursts, and a lane's event waits
behind at most two replies besides the fit results and the other lanes'
events. Marks come at most every 8 samples (0.49 us), and a ``TIME_MARK``
packet takes 11 host cycles (0.44 us). While the three longest packets ahead of them leave (a
``FIT`` takes 27 host cycles with its gap, so 3.24 us for three), at most
seven marks arrive, and the five free entries, the mark register and the three
entries freed take them. Once those packets are gone, marks leave faster than
they arrive. Entries are freed when a packet enters the transmit FIFO, and the
first leaves within one packet time.

The eight entries move one place towards the head in each cycle in which the
place ahead is free or is being freed. A report enters at the tail and reaches
the head at most seven cycles later, so no write decode or read mux is
needed.

Epoch timer and time marks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch timer counts complete blocks, announces each to the lanes on
``blk_`` with its ring position, its first and last flags and its epoch
number, and drives ``epoch_strobe``. A new epoch length takes effect at the
next epoch start.

``time_mark`` is synchronized into ``sample_clk`` and stamped there with the
sample count. The held stamp crosses to ``core_clk`` by a toggle and becomes a
``TIME_MARK`` report. The latency from the pin to the stamp is fixed, and the
stamp's value is given in the interface, section Time marks.

Resets and DFT clock muxes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock domain has a reset synchronizer, with asynchronous assertion
and release on the second rising edge of the domain's clock. In test mode the
synchronizer is bypassed and ``rst_n`` drives the domain's reset directly. The
lanes get the synchronized core reset. Two clock muxes, selected by
``test_mode``, put the ``sample_clk`` and ``host_clk`` domains on ``core_clk``
for scan. The selection is static in both modes.

Memories
--------

Every SRAM is a single-port ``RM_IHPSG13_1P_*_c2_bm_bist`` macro behind a
wrapper that ties the BIST inputs inactive, ``A_DLY`` high and the bit mask
to full words. Read data is registered directly at the macro pins with no
logic in between, because the slow-corner access time is about 5.3 ns of the
7.3 ns period.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Level
     - Use
     - Word map
   * - ``u_sbuf_l1``, ``u_sbuf_l2``
     - 256x64
     - 784.48 x 118.78
     - ``anticosti``
     - sample ring buffer, eight samples a word, four blocks
     - interface, section Sample ports
   * - ``u_acc`` (one per lane)
     - 256x64
     - 784.48 x 118.78
     - ``corr_lane``
     - epoch sums and channel contexts
     - interface, section ``u_acc`` word map
   * - ``u_hist`` (one per lane)
     - 256x64
     - 784.48 x 118.78
     - ``corr_lane``
     - newest, previous and smoothed shape of each channel
     - interface, section ``u_hist`` word map
   * - ``u_ref``
     - 256x16
     - 236.8 x 118.78
     - ``anticosti``
     - reference correlation table, loaded by the host
     - interface, section Estimator

SRAM contents are undefined after reset. The design reads no word before it
is written, provided that the host writes a channel's context and the
reference table before it enables the channel (interface, section Reset). Only
a ``HIST_READ`` can return a word that was never written.

Pipeline and cycle budgets
--------------------------

A block of 512 samples at 16.368 Msps lasts 31.28 us, which is 4,285 core
cycles. The figures below are counted in core cycles of 7.299 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Derivation
   * - sample read
     - 4
     - request register, address register at the SRAM, SRAM capture into
       the read register at its pins, lane input register
   * - context load
     - 8 to 10
     - eight context words, read back to back through the read register
   * - correlation
     - 512
     - one sample per cycle, one word per slot of the wheel
   * - dump
     - about 60
     - ``TAPS`` words at one every two cycles (48 at 24 taps), pipeline fill
       and the context save
   * - channel
     - about 580
     - load, correlation and dump
   * - lane round
     - about 3,480
     - six channels, 81% of the block period
   * - shape unit at an epoch end
     - about 32 per channel
     - the dump waits for the shape unit (the reciprocal of ``m``, 18
       quotient bits, and the pipeline drain), so a channel's slot at an
       epoch's last block takes up to 608 cycles against 576 otherwise.
       About 192 in a round, which is then at most 3,651 (85%)
   * - fit
     - at most about 1,400
     - 28 taps, four iterations, 9 cycles per tap and iteration, the solves
       and the shape read
   * - fits in an epoch
     - at most 34,000
     - 24 fits, against about 68,500 cycles in a 0.5 ms epoch

Capacity. Four lanes of six channels process 4 x 6 x 512 channel-samples
per round. At a round of 3,480 cycles this is 484 M channel-samples/s, and
at the epoch-end round of 3,651 cycles it is about 461 M. The 24 channels need
24 x 16.368 = 393 M, which is what a round of one block period (4,285 cycles)
would give. At 28 taps the dump grows by eight cycles per channel and the
round by 48, and throughput hardly depends on ``TAPS``.

Sample read. Each of the two wire stages of the read (lane to the SRAM
address register and read register back to the lane) has a full cycle for up
to about 1.2 mm of wire, and the SRAM access has a cycle to itself.

Fit. A Gauss-Newton iteration needs 14 products per tap for the normal
equations (10 entries of the symmetric 4 x 4 matrix and 4 of the right-hand
side) and 4 for the model and its slopes. The two multiply-accumulate units
take 18 products in 9 cycles. The table reads (the two entries either side of
the argument, for each of the two paths) are 4 per tap on the one port of
``u_ref``, and a small multiplier of its own interpolates between them within
the same 9 cycles. At 28 taps four iterations take 1,008
cycles, and the solves and the shape read take the rest of the 1,400. The 24
fits of a 0.5 ms epoch then use at most 49% of it.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Domain
   * - ``core_clk``
     - 137 MHz
     - 7.299 ns
     - 0.219 ns
     - lanes, sample buffers, estimator, decoder, queue, epoch timer
   * - ``core_clk`` in shift mode
     - 25 MHz
     - 40.0 ns
     - 1.2 ns
     - all flops
   * - ``sample_clk``
     - 16.368 MHz
     - 61.09 ns
     - 1.833 ns
     - sample capture and time-mark stamp
   * - ``host_clk``
     - 25 MHz
     - 40.0 ns
     - 1.2 ns
     - host link framers and the pad side of both FIFOs

Setup uncertainty is 3% of each period, and hold uncertainty is 0.05 ns on
each clock. The three clocks are mutually asynchronous, and each crossing
uses one of the schemes below.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Scheme
   * - sample word
     - ``sample_clk``, ``core_clk``
     - word held for eight sample clocks, qualified by a two-flop
       synchronized toggle
   * - core-ready flag
     - ``core_clk``, ``sample_clk``
     - two-flop synchronizer
   * - time mark
     - pin, ``sample_clk``
     - two-flop synchronizer
   * - time-mark stamp
     - ``sample_clk``, ``core_clk``
     - stamp held, qualified by a synchronized toggle
   * - receive and transmit FIFOs
     - ``host_clk``, ``core_clk`` and back
     - asynchronous FIFO with Gray-coded pointers
   * - ``epoch_strobe``
     - ``core_clk``, pin
     - driven from a register, no timing relation to other pins
   * - ``rst_n``
     - pin, each domain
     - reset synchronizer

``rst_n`` is the only reset. What it clears in each domain, its minimum length
and the order in which the domains and ports come out of reset are given in
the interface, section Reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - Clocks
     - Clock gates
     - Reset synchronizers
   * - ``func``
     - 0, 0
     - three clocks, asynchronous
     - driven by their enables
     - in use
   * - ``shift``
     - 1, 1
     - ``core_clk`` at 25 MHz on all flops, through the clock muxes
     - forced open
     - bypassed

Scan
----

There are four scan chains, from ``scan_in[k]`` to ``scan_out[k]``, shifted at
25 MHz in shift mode with the host link's port budgets (interface, section
Port timing). Chain k enters lane k at its ``scan_in`` pin, runs through the
lane's chain, leaves at the lane's ``scan_out`` pin into a lockup latch beside
that pin, and then passes a quarter of the top's flops before it reaches the
``scan_out[k]`` pad. SRAMs are not on the chains, and neither are the lane's
spare flops.

The chains are stitched after global placement on the core side of the scan
pads (``p2c`` of an input pad, ``c2p`` of an output pad, where the RTL ties
``scan_out`` low). Every lane chain has the same length, so each quarter takes
an equal share of the top's flops. A flop joins the lane whose ``scan_out`` pin
is nearest, unless that quarter is full. Within a quarter the flops are grouped
by clock root (the ``core_clk`` pad or one of the two clock muxes). The
``core_clk`` group lies between the sample and host groups, because the
constraints bound crossings only to and from ``core_clk``. Each group is
ordered along strips 20 um wide that lie parallel to the pad edge of
``scan_out[k]``, from the far strip to the near one, so that the chain ends
close to its pad. The flop nearest the lockup latch before a group is taken
first. The chain's last group then ends on the latest flop in its order that
may end a chain (see below), and a group without such a flop is not put last. A
flop reaches the next one more than 30 um away through a buffer beside it, to
keep the chain's wire off its functional paths, and the last flop drives the
pad through a buffer in the same way.

A lockup latch is an ``sg13g2_dllrq_1`` with ``RESET_B`` tied high, which is
transparent while its clock is low. The latch at a lane exit is clocked from
the lane's ``core_clk`` net, because the lane's flops see a later clock than
the top's. A latch also stands between two groups, clocked from the last flop
of the group before it. In shift mode every clock root
carries ``core_clk``, but the flow times the sample and host domains only
against their own clocks and repairs no hold between roots. Each latch gives
its hop half a cycle, 20 ns less 1.2 ns of uncertainty, whatever the skew.

Every chain ends on a top-level flop with an asynchronous reset that ``rst_n``
clears, never on a latch, a lane-exit lockup latch or the first stage of a
synchronizer (the register ``stage1`` of the ``sync_2ff`` and ``reset_sync``
wrappers). The flop's ``RESET_B`` must come from the ``rst_n`` pad through the
reset network (buffers and the test-mode reset gates), not from a tie cell.
Most top flops have ``RESET_B`` tied high, and a chain that ended on one would
leave ``scan_out`` unknown after reset. A chain that ended on a lockup latch
would drive ``scan_out`` after the falling edge, about 29 ns into the 40 ns
shift cycle, where the 20 ns output budget leaves 18.8 ns. The scan enable of
every scan flop and of every lane comes from the core side of the ``scan_en``
pad. A check after placement traces each chain from pad to pad. It fails on a
missing, forked or doubled chain, on a chain that passes another lane or ends
on anything but a top flop that ``rst_n`` clears, on a latch clocked from
another root than the flop before it, and on a flop that no chain reaches.

Scan flops replace the plain flops after the floorplan. In the lane
placement of commit 7907581 a lane has 2,497, of which 16 are spares, and its
chain holds 2,481. The top had 4,988 in top run 5 (commit b21cf53). Stitched
on that placement by the flow of commit 5e1d1a1, the chains are as follows.

.. list-table::
   :header-rows: 1

   * - Chain
     - Lane
     - Lane flops
     - Top flops
     - Lockup latches
     - Flops in the chain
   * - 0
     - ``u_lane0``
     - 2,481
     - 1,247
     - 2
     - 3,728
   * - 1
     - ``u_lane1``
     - 2,481
     - 1,247
     - 3
     - 3,728
   * - 2
     - ``u_lane2``
     - 2,481
     - 1,247
     - 2
     - 3,728
   * - 3
     - ``u_lane3``
     - 2,481
     - 1,247
     - 3
     - 3,728

A pattern takes 3,728 shift cycles, or 149.1 us at 25 MHz. The top's share
follows its netlist, and the check prints the lengths of every placed
design.

Floorplan
---------

Core area. The chip's starting utilization is 52%, counted over every
synthesized cell, ABC's buffers included, and every SRAM of both levels on the
chip core, and it fixed the outline at the first RTL freeze (c5a1a81). There
the chip held 1,586,970 um\ :sup:`2` of cells (four lanes of 268,903 and the
top's 511,358) and 959,932 um\ :sup:`2` of SRAM, so the core is about
4.90 mm\ :sup:`2`. With a pad ring about 350 um deep the die must stay
within 8.6 mm\ :sup:`2`.

Arrangement. The four lanes fill the four quadrants of the core. Lanes 1 and
3 are mirrored about the vertical axis and lanes 2 and 3 about the horizontal
axis, so that the pins of each lane face a vertical spine in the middle. A
horizontal band between the two rows of lanes holds ``u_sbuf_l1`` at its west
end and ``u_sbuf_l2`` at its east end, with their address and read registers.
The crossing of band and spine holds no macro, since a macro there blocks
Metal1 to Metal4 exactly where every vertical top-level wire must pass the
band. ``u_ref`` sits in the north arm of the spine, above the reach of the
north lanes' pins, and the estimator gathers between it and the band as one
group, so that its long internal paths and its clock-gate groups stay short.
Sample capture sits at the west end of the band beside the sample pads, the
host link at its east end beside the host pads, and the decoder and
configuration, the measurement queue and the epoch timer near the crossing.
The lane abstracts block every layer that top-level signals use, so those
signals route only in the spine, the band and the core margin.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - lane
     - 860.16 x 869.40 um
     - 850.56 um of core across, set by the SRAM strip (784.48 um) with its
       halo and a 56 um column for the port registers; 228 rows of core, the
       two SRAM strips of 118.78 um with their 10 um halos and 604 um of logic
       band between them. The lane's 268,903 um\ :sup:`2` of cells fill the
       logic band to 51% at synthesis, and lane and SRAMs fill the lane to 61%
   * - spine
     - 600.00 um
     - vertical tracks for the wires between the lane pins and the band, and
       the north arm's 521,000 um\ :sup:`2` for the estimator and ``u_ref``
       (below)
   * - band
     - 302.4 um
     - the two sample buffers (784.48 x 118.78 um) across its middle at its
       ends, with about 90 um of logic rows above and below
   * - margin
     - 20.16 um across, 22.68 um upward
     - core ring side of the lanes, for the pad wires and the clock trunk
   * - core
     - 2360.64 x 2086.56 um, 4.926 mm\ :sup:`2`
     - 2 x 860.16 + 600.00 and 2 x 869.40 + 302.4, with the margins
   * - die
     - 3062 x 2790 um, 8.543 mm\ :sup:`2`
     - core plus 350 um on each side (70 um seal ring offset, 70 um bond pad,
       180 um pad and 30 um for the core supply ring), rounded up to even
       microns

The outline was sized on 2,546,902 / 4,925,651 = 51.7%. The frozen RTL of
section RTL freeze reads 52.0% on it (51.999%).

Lane height. A square core of 4.90 mm\ :sup:`2` (2,213 um) with a 350 um
band would leave lanes of about 860 x 930 um (57%) and a 400 um spine. The
estimator and ``u_ref`` need about 310,000 um\ :sup:`2`, about 500,000
um\ :sup:`2` of rows at 60%, which one arm of a 400 um spine (about 370,000
um\ :sup:`2`) cannot give. A 600 um spine gives each arm 521,000
um\ :sup:`2` and shortens the lanes to 869 um, at 61%, so the estimator and
its table fit one arm, and the lanes carry the density instead.

Spine width. A lane has 382 signal pins on Metal3, 0.84 um apart, from 396 to
736 um up its east edge. Once the lanes are placed, every pin lies 133 to
474 um from the band, so the wires from both lanes of a row to the logic at
the band run along the spine next to the band. The global router leaves about
2.87 vertical tracks per micron after its reserves (Metal2 at 0.35 of its
0.48 um tracks, Metal4 at 0.85, TopMetal1 at 0.85 of its 2.28 um tracks), so
the 600 um spine has about 1,720 vertical tracks for about 900 nets. About
600 wires pass the band, and the crossing, free of macros, has about 1,500
vertical tracks below TopMetal1 (600 / 0.48 x (0.35 + 0.85)).

Placement aids. The floorplan scripts find every object by query from the
placed lanes, SRAMs and pads.

.. list-table::
   :header-rows: 1

   * - Aid
     - Where
     - Reason
   * - no logic in the core margin beside the lanes
     - between the lanes and the core edge
     - keeps the pad wires and the clock trunk free, and stops cells from
       piling up near their pads where they cannot be legalized
   * - input registers and clock muxes fixed
     - the band's end on their pad's edge, in the band row nearest to the pad
     - the placer pulls them towards the spine, and their pad wires would
       cross a lane
   * - output registers fixed
     - the core's outermost row on their pad's side, at the spine's edge
       towards the pad
     - keeps the transmit FIFO beside the packet encoder, while the pad wire
       runs along the margin, unbuffered, from the stronger scan flop

Inside a lane, ``u_hist`` and ``u_acc`` lie along its north and south edges
with their pins facing the logic band, and the lane pins sit on the spine edge
of that band. A lane's pins take about 340 um of the band's edge at two
horizontal tracks (0.84 um) apart. Each SRAM is a horizontal strip that blocks
Metal1 to Metal4. It is placed without 90 degree rotation (R0, MX, MY or
R180), because the Metal5 supply straps must cross its vertical Metal4 supply
pins.

Pad ring. Each pad is 80 um wide and 180 um deep, and each corner cell is 180
x 180 um. An edge has the die length less 640 um between its corner cells
(70 um seal ring offset, 70 um bond pad and 180 um pad or corner at each
end).

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pads
     - VDD, VSS, IOVDD, IOVSS
     - Pads
     - Length needed
     - Length between corners
   * - west
     - 17
     - 1, 1, 1, 0
     - 20
     - 1,600 um
     - 2,150 um
   * - north
     - 3
     - 4, 4, 5, 6
     - 22
     - 1,760 um
     - 2,422 um
   * - east
     - 11
     - 2, 2, 1, 1
     - 17
     - 1,360 um
     - 2,150 um
   * - south
     - 11
     - 3, 3, 2, 2
     - 21
     - 1,680 um
     - 2,422 um

The west edge needs 1,600 um for its pads and more for the fillers that
separate its supply pads, so the die must be at least 1,600 + 640 um, about
2.3 mm high. The pads of each edge stand at an even pitch, so that a filler
separates any two of them. The order of the pads is written in the floorplan
script and listed in Anticosti-MCB pad ring.

Clock tree
----------

``core_clk`` enters at the north-east corner, while nearly all of its sinks
lie to the west and south. A trunk of large clock buffers runs from the pad
along the north core margin, down the spine just east of ``u_ref`` and across
to the centre of the crossing, about 2.2 mm. From the crossing a balanced
tree drives the four lane clock pins and the top's registers and SRAMs.
``sample_clk`` and ``host_clk`` have small local trees at the west and east
ends of the band.

.. list-table::
   :header-rows: 1

   * - Segment
     - Insertion delay budget
     - Built, top 24
     - Reason
   * - pad and input buffer
     - 0.25 ns
     - 0.191 ns
     - one pad cell
   * - trunk to the crossing
     - 0.75 ns
     - 0.694 ns
     - ``sg13g2_buf_16`` at most 450 um apart over about 2.2 mm
   * - crossing to the lane clock pins
     - 0.75 ns
     - 0.698 to 0.711 ns
     - the branch to the four pins, and the two ``sg13g2_buf_4`` ahead of it
       that hold the lanes back to the estimator's main clock gate
   * - inside a lane, pin to registers and SRAMs
     - 1.25 ns
     - 1.107 to 1.219 ns
     - seven cells to a free sink and six to a gated flop, the latest sink
       0.07 ns after the median (1.152 ns)
   * - total, against 3.5 ns
     - 3.0 ns
     - 2.839 ns
     - 0.5 ns inside the limit, as in release 1.1

Arrivals are late, at the slow corner with the sign-off derates, in ``func``
on the sign-off netlists and parasitics of release run 3 (top 24 with lane 12,
run record "Clock budgets on release run 3"). Release 1.1 gave the pad 0.35
ns, the trunk 0.85 ns, the crossing 0.6 ns and the lane 1.2 ns. The pad and
the trunk were built 0.16 ns inside their budgets and give up 0.1 ns each,
0.15 ns to the crossing, which carries the delay that balances the lanes
against the estimator's main gate (645 registers), and 0.05 ns to the lane,
whose latest sink lay 0.019 ns over its budget. The total is unchanged.

The top's own registers and SRAMs are balanced to the lane registers'
arrival, the lane clock pins plus the lane's own insertion, and never to the
latest group, so that they stay within the crossing's and the lane's budgets
together, 2.0 ns from the crossing (1.954 ns in top 24). The lane's tree is
described below.

Skew is measured as the spread of clock arrival over every ``core_clk`` flop
and SRAM clock pin of both levels, with the sign-off derates applied. Below
the trunk's end 1.5 to 1.9 ns of each clock path is not shared with sinks in
other branches. A 5% derate, early on one side and late on the other, takes
2 x 0.05 x 1.9 = 0.19 ns of the 0.6 ns limit (0.185 ns in top 24, its
skew of 0.511 ns less its physical spread of 0.326 ns). The physical skew
over every sink of both levels is therefore budgeted at 0.35 ns, which
leaves 0.06 ns of the limit, against 0.02 ns in release 1.1. A lane's own
sinks may spread 0.15 ns within it. The two do not add, because the top is
balanced to the lanes' median arrival, so the lanes' sinks lie inside the
spread of the top's own (2.561 to 2.681 ns against 2.378 to 2.704 ns
without derates in top 24). The insertion delay and skew script reports the
top's figure with each lane entered at the mean arrival of its sinks. The
derates cannot differ along the path that every sink shares, from the pad to
the trunk's end, so its early-late spread is credited back when the skew is
measured, as common path pessimism removal does.

.. list-table::
   :header-rows: 1

   * - Skew term, slow corner
     - Release 1.1
     - Release 1.2
     - Built, top 24
   * - inside a lane, physical
     - 0.15 ns
     - 0.15 ns
     - 0.096 ns
   * - top, physical
     - 0.25 ns
     - 0.35 ns, every sink of both levels
     - 0.326 ns
   * - derates on the unshared tree
     - 0.18 ns
     - 0.19 ns
     - 0.185 ns
   * - total, against 0.6 ns
     - 0.58 ns
     - 0.54 ns, top and derates
     - 0.511 ns

The trunk is built before the tree builder runs. Buffers of the largest
size (``sg13g2_buf_16``) stand at even steps of at most 450 um along the path,
fixed in the trunk row of the north margin and in the spine. At the crossing
the trunk's last stage drives three ``sg13g2_buf_16``: the lane branch, the
root of the top (``clock_top``) and the buffer of the two test clock muxes.
No gate stands on the trunk. The builder is given the nets below these
buffers by name, and it builds below a net that a buffer drives.

.. list-table::
   :header-rows: 1

   * - Branch of ``clock_top``
     - Sinks
     - Built by
   * - register regions (north arm, south arm, west band, east band)
     - free registers and SRAMs of the region
     - a chain of ``sg13g2_buf_16`` to the middle of the region's sinks, in
       steps of at most 450 um, then the builder
   * - three gate buffers
     - the estimator's clock gates of more than 300 registers
     - the builder, below each gate
   * - ``clock_gates``
     - the other 22 clock gates
     - the builder, and below each gate
   * - ``clock_muxes`` (on the trunk, beside ``clock_top``)
     - the two test clock muxes
     - a chain of ``sg13g2_buf_16`` to each end of the band, then the
       builder below each mux

Each SRAM clock pin joins the nearest leaf net of its region's register tree
that drives fewer than eight pins, so that it is clocked with the registers
around it. As a macro sink of the builder it gets a tree of its own, about
1 ns ahead of the registers.

The builder balances neither the branches of ``clock_top`` against each
other nor any of them against the lane registers. After it has run, every
``core_clk`` sink is traced back to its group root (a clock gate or a region
chain) and from there to its branch of ``clock_top``. The target is the median
arrival of the lane registers, the lane pin plus ``LANE_CLOCK_LATENCY``.
Delay is added from the top down with ``sg13g2_buf_4``, one for each 0.12 ns,
so that as many sinks as possible share it: ahead of ``clock_top`` as much as
the latest branch allows, ahead of each branch as much as its latest group
allows, and ahead of a group only where it still lies more than 0.12 ns
ahead. A group that lies behind the target is reported.

Inside the lane the tree is built by the flow's own script, ahead of the stock
builder. A root ``sg13g2_buf_16`` stands at the lane's clock pin and drives
the two clock gates and the top buffer of the free branch, which holds the
ungated flops and both SRAMs. Each clock gate is placed at the centre of its
flops and drives one ``sg13g2_buf_16`` beside it. Below that the sinks are
clustered by place. A leaf (``sg13g2_buf_8``) takes at most seven sinks, so
that every leaf keeps a place for a flop of the late change, and every level
above takes at most eight. The tap bank's 680 flops, the shape unit's 565 and
the free branch's 1,129 sinks each need three levels below their top buffer.
Nets that drive buffers or gates are routed on Metal5 and TopMetal1, because
on the thin layers a hop of 300 to 800 um across the band costs up to 0.17 ns
at the slow corner in the placement estimate. A gate is slower than a buffer,
so the free branch is delayed by whole buffers at its top until its median
arrival lies within half a buffer of the latest branch. This takes two
buffers, and no other balancing is done. A gated flop is therefore six cells
below the pin and a free sink seven.

Port registers. The port budgets count from the clock edge at the clock pin
(interface, section Port timing), so the clock's arrival at the port
registers is part of each port path. In functional mode the sample and host
registers sit on the short local trees of their own clocks. In shift mode
the clock muxes put them on ``core_clk``, which reaches the muxes from the
crossing through their own chains, so the 2 ns minimum input delays need
delay on those input paths, which hold repair in shift mode adds.

Before the clock tree is built, the flow adds 0.4 ns to the setup uncertainty
of ``core_clk``. It stands for the physical skew that a path between the two
levels can meet, so that placement timing with ideal clocks predicts the
timing after the tree.

Timing budgets
--------------

The likely critical paths are:

* the ``TAPS``-way tap mux into the dump adder, cut by the mux register
* the estimator's multiply-accumulate loop, which holds only the adder
* SRAM read data into the read register at the macro pins, after about
  5.3 ns of access
* the sample-buffer request and response wires, up to about 1.2 mm each
  within one cycle

With scan flops, clock gates, the 5% derate and the uncertainty, slow-corner
setup must be within about 5% of the period (0.365 ns) at global placement
before detailed routing starts. The SRAM address, data and enable inputs need
about 1 ns of hold at the slow corner, which the flow meets with delay
buffers placed beside each macro.

The port budgets are given in the interface, section Port timing. Sample
inputs leave 61.09 - 1.833 - 27.0 = 32.3 ns from pad to the capture flop, and
host inputs 40.0 - 1.2 - 16.0 = 22.8 ns. Host and scan outputs leave 18.8 ns
for the clock insertion, the clock-to-output delay and the pad into 10 pF.

Power grid
----------

The core grid is a mesh of TopMetal1 (vertical) and TopMetal2 (horizontal)
stripes with a ring around the core, fed by the 10 core VDD and 10 core VSS
pads. Each lane has a grid of Metal1 rails in its rows, Metal5 straps
over its SRAMs and TopMetal1 stripes, which are the lane's supply pins. The
top joins the lane stripes from its TopMetal2 stripes. The band's SRAMs have
Metal5 straps from the top grid.

The static IR-drop limit of 3% per rail is shared between the levels because
the drops add. A lane may drop 1.0% from its supply pins to its cells, and the
top 2.0% from the pads to the lane pins and the top's cells. The core power,
and with it the current per supply pad and per grid segment for the
electromigration check, is to be filled from the workload run's activity on
the first routed design.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup, ``func``, slow corner (1.08 V, 125 C), 5% OCV on all clocks,
       uncertainty 3% of each period
     - slack at least 0
     - sign-off at each level, flat timing script
   * - setup, ``shift``, ``core_clk`` at 25 MHz
     - slack at least 0
     - sign-off at each level, flat timing script
   * - hold, slow and fast (1.32 V, -40 C) corners, 0.05 ns uncertainty
     - slack at least 0
     - sign-off at each level, flat timing script
   * - port budgets
     - interface, section Port timing
     - sign-off at the chip level
   * - ``core_clk`` insertion delay, pad to every flop and SRAM clock pin
     - at most 3.5 ns
     - insertion delay and skew script
   * - ``core_clk`` skew over the same pins, with derates
     - at most 0.6 ns
     - insertion delay and skew script
   * - utilization, all synthesized cells and SRAMs over the chip core
     - 52% at RTL freeze
     - utilization script
   * - static IR drop per rail
     - 3% (1.0% lane, 2.0% top)
     - sign-off at each level
   * - grid and supply-pad currents
     - DC electromigration limits of the PDK
     - electromigration script
   * - throughput, 24 channels
     - at least 393 M channel-samples/s
     - workload run
   * - late change
     - outline, pads, macro placement and pin order kept, at most 3% of
       standard-cell instances moved, all limits above held
     - ECO run

RTL freeze
----------

The RTL is frozen at commit 99e9562. Later changes need a reason from a
report, a review or a failing test. The areas below are the flow's
synthesis of that commit (slow library, ABC area script) as the utilization
script counts them, over the outline of section Floorplan. Every synthesized
standard cell counts by its outline, ABC's buffers included, and every SRAM
by its outline. The floorplan removes ABC's buffers later, but the starting
utilization is always counted this way, as it was when the outline was fixed
(section Floorplan).

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - SRAMs
     - Core
     - Utilization
   * - ``corr_lane``
     - 19,474 cells, 266,004 um\ :sup:`2`
     - 2, 186,361 um\ :sup:`2`
     - 850.56 x 861.84 um
     - 61.7%
   * - ``anticosti``, each lane by its contents
     - 1,601,330 um\ :sup:`2`
     - 11, 959,932 um\ :sup:`2`
     - 2360.64 x 2086.56 um
     - 52.0%

The outline is fixed with the freeze: die 3062 x 2790 um (8.543
mm\ :sup:`2`), core 2360.64 x 2086.56 um at (350.40, 351.54) um, lanes
860.16 x 869.40 um.

Without ABC's buffers the synthesis of the first freeze held
1,463,165 um\ :sup:`2` of cells (each lane 252,895 and the top 451,588, by the
Liberty areas of release run 3's synthesized netlists), which would read
49.2%. That figure is not the
starting utilization. Note that ABC chooses its buffering by a wire-load model
that the mapped area selects, so a small change in the logic can move the
count by a point or more.

Verification
------------

The reference model, in SystemVerilog under ``model/``, computes each
report that the chip sends (``PROMPT``, ``FIT``, ``TIME_MARK``, ``STATUS``
and ``HIST_DATA``) from the samples and packets applied, bit for bit, with the
arithmetic of the interface. It shares no code with the RTL.

The self-checking top-level testbench is written from this specification and
the interface, independently of the RTL and not by its author. It drives
the sample ports from a generated signal (code, carrier, data bits, noise and a
reflected path), drives the host link with packets and compares each packet
on ``host_tx_*`` with the reference model. The lane has no separate bench and
is tested where it stands, in all four places, by the chip testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``workload``
     - 24 channels for five epochs, a ``PROMPT`` and ``FIT`` for each channel,
       also with three and four ``STATUS_REQ`` outstanding at the last two
       epoch ends, throughput from the longest lane round (``FIGURE
       channel_msps``), the longest fit, busy cycles and the activity for power
   * - ``databits``
     - data-bit flips and carrier phase steps between epochs, a bit edge near
       mid-epoch, the weak flag and an unchanged history
   * - ``restart``
     - channels enabled after reset and in mid-epoch, partial flags, the first
       complete shape in all three slots, and restarts in the last block of an
       epoch and during its shape update, after which that epoch updates the
       history as usual and the next complete epoch fills all three slots
   * - ``inflight``
     - host-owned and lane-owned writes to the channel in flight in each phase
       of its slot, a disable, rephase and enable within one block, and
       disables at the prompt read, the shape unit's history writes and the
       context save of an epoch's last block and at the save of other blocks,
       each block abandoned or completed whole and every lane going on
   * - ``reset``
     - ``rst_n`` at its minimum length in mid-traffic, from random states, in
       each cycle of each crossing, a packet in the first cycle after reset,
       and a ``time_mark`` level high through the release of reset or rising
       at the first sample edges after it, which must not be stamped
   * - ``overrun``
     - a lane held two blocks behind, the skipped block, the partial flag and
       the overrun bit, a lane held at an epoch-end dump by a full queue until
       its block's words are refilled (the channels after the wait exact or
       partial) and until the next epoch's first block is skipped (its sums
       from its own blocks alone), and fits of requests out of epoch order
   * - ``timemark``
     - marks at every phase against ``sample_clk``, the stamp's value and
       latency, marks closer than 8 samples, and trains of marks 8 samples
       apart behind a queue of ``STATUS`` packets and behind an epoch's
       ``PROMPT`` packets, every one of which must be reported
   * - ``framing``
     - short, long and unknown packets, field errors, a full receive FIFO,
       packets during a long ``cfg_ready`` low, and a lane-owned write to a
       disabled channel during another channel's epoch-end dump, which must
       not wait, so that the channel enabled next takes part in the block
   * - ``reftable``
     - fits with and without a reflected path, the fallback and no-fit
       statuses, and ``REF_WRITE`` during a fit
   * - ``fullscale``
     - a satellite that clips every sample, tracked 0.55 chip late, which
       takes the sums of the taps around its path, tap 2 among them, down
       through -16384, in Q on one channel and in I on the other

The sign-off command runs the testbench on the RTL and on both netlists, from
random starts, and measures coverage and mutants. The bench cannot change
``TAPS``, so the workload run measures the fit budget at the chosen count
only. At 28 taps the longest fit was 1,417 cycles over 2,000 random shapes
(RTL 494d375), in a simulation of the estimator alone, which is not part of
the repository and is not repeated by CI. The project's scripts add a scan flush
simulation through every chain in shift mode, a four-state simulation
(Icarus) in which no control output is unknown after reset with all SRAMs
holding X, and flat timing of the chip with both levels' final netlists and
parasitics, at both corners and in both modes.

Four mutants of the sign-off draw survive the bench (lane 98 and 106, chip
94 and 107, at 99e9562), and no test can catch them, because none changes a
value where it is read. Each is proved instead by ``make proofs``, which CI
does not run. The proof places the mutated register beside the original in
the same module and shows that the two agree wherever the register is read,
for every input sequence from any state after a reset (sby, ``abc pdr``,
counterexamples by z3). In the shape unit the clock gate is modelled by its
latch, and the words and divisor that both registers load are left free. The
same proof must fail, by bounded model checking, on a planted fault that does
change a value where it is read.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Read only
     - Planted fault
   * - lane 98, ``u_fetch.smp_req_band``
     - the request's band flag is never reset
     - with the request's valid flag, in the lane and in the sample buffer
       wheel
     - the flag never takes band 1
   * - lane 106, ``u_shape.hist_wdata``
     - the smoothed word is loaded into the write data in every cycle
       without a new-shape write, unless the history is empty
     - by the history SRAM, in the cycle after a write request
     - the load also while the history is empty
   * - chip 94, ``u_lane3.u_shape.remainder``
     - the remainder takes its start value in every state but
       ``SQUARE_SUM``
     - through the trial subtraction, in ``DIVIDE``
     - the division step taken outside ``DIVIDE`` instead
   * - chip 107, ``u_est.u_reciprocal.partial``
     - the partial quotient keeps shifting after the division
     - with ``done``, by the estimator's reciprocal register
     - the partial quotient never shifts

Late change provisions
----------------------

The late change turns the smoothing weight into a per-channel 2-bit field,
from 1/4 to 1/32, in control bits 3:2 of ``CHAN_CTRL``. A field of 0 must keep
the weight of 1/8, so that a host that writes the bits as zero sees no change.
The frozen top already carries these bits through the packet decoder and
``cfg_data`` into the lane, so neither the top nor the lane pins change.

The frozen lane places a group of spare cells beside the shape unit. The
change needs twelve weight flops (2 bits for each of six channels), a load
mux for each because the library has no flop with an enable, a six-way write
decode from ``cfg_chan`` and ``cfg_kind``, the per-channel select of the
weight during the update, and a four-way shift mux across the 16-bit update
datapath. That is
about 16 flops and 60 gates, and the group is sized to hold them.

The change is made as an ECO of the signed-off lane database with a separate
sign-off variant and the same limits. Outline, pads, macro placement and pin
order are kept, and at most 3% of the lane's standard-cell instances, 722 of
the 24,095 in the lane of the frozen RTL (lane 21, run 12), may move. The chip
then takes the new lane views unchanged in size and pins. Its own ECO edits
the chip only where a path through the lanes misses on the new views, and at
most 3% of its standard-cell instances may move. The goal is 1,330, 3% of
the 44,340 that the sign-off frozen check counts in the chip of the frozen
RTL (top 36, run 14).

Decisions fixed by the interface
--------------------------------

Five decisions were taken beyond the original plan, and each is fixed in the
interface:

* Channel enables are held in flops cleared by reset, and SRAM contents are
  undefined after reset (interface, section Reset).
* A prompt below the prompt floor makes the epoch weak, with no history
  update and no fit (interface, sections Shapes and Packets to the host).
* The fit falls back to the line of sight alone, or to no fit, when its
  system is near singular, and reports this in its status (interface,
  section Estimator).
* A disable abandons the channel's block in flight with no dump and no
  context save while its dump has not begun, and completes it whole after
  that (interface, section Configuration rules).
* Time marks are stamped in the sample domain with the sample count
  (interface, section Time marks).
