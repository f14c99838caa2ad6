Anticosti-MCB design review
===========================

The plan was reviewed before design work began, by working concrete cases
through it and recomputing its budgets. Each fault below was shown with a
failing case and fixed in the plan, and Anticosti-MCB specification describes
the plan as fixed. Faults R1 to R12 were found in that review. Faults R13 to
R17 were found in the plan later, in cases that the interface had to decide,
and R18 was found by the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Scaling the taps by 1/abs(P) keeps the data bit and the carrier phase in
       the shape. A data-bit flip every 20 ms inverts every tap, and at a
       weight of 1/8 the smoothed prompt passes through zero about five epochs
       later, so the fit sees amplitudes near zero and a singular system in
       about 8 epochs of every 40.
     - serious
     - The shape is the real part of tap x conj(P) / abs(P)\ :sup:`2`. The
       prompt becomes 1.0, the data bit and carrier phase cancel, and only the
       real shape is stored.
     - ``databits``
   * - R2
     - No prompt I and Q left the chip. The host could neither close its
       carrier loop nor read the 50 bit/s navigation data.
     - serious
     - The shape-ready event carries the raw prompt sums, which go straight
       into the measurement queue as a ``PROMPT`` packet.
     - ``workload``
   * - R3
     - A four-parameter Gauss-Newton fit needs at least 16 products per tap and
       iteration, about 1,900 cycles per fit on one multiplier rather than the
       1,000 planned. At 28 taps 24 fits take 53,000 of the 68,500 cycles of a
       0.5 ms epoch.
     - serious
     - Two multiply-accumulate units with two-stage multipliers. A fit takes
       at most about 1,400 cycles at 28 taps, and 24 fits at most 34,000.
     - ``workload`` at the chosen tap count (longest fit 1,126 cycles at 20
       taps); at 28 taps only a simulation of the estimator alone, outside the
       repository (1,417 cycles)
   * - R4
     - Nothing initialized ``u_acc`` or ``u_hist``. After power-up the
       smoothed shape starts from random data (X in simulation) and keeps it,
       and a channel enabled at block 5 of 16 adds 11 new blocks to 5 stale
       ones and reports a valid epoch.
     - serious
     - A restart bit per channel, set by reset and by enable, band, code and
       phase changes. The first block writes instead of adding, its epoch is
       reported partial, and the first complete shape fills all three history
       slots.
     - ``restart``, ``reset``, four-state reset simulation
   * - R5
     - A host write of a channel's code phase at cycle 2,000, while the
       channel runs from cycle 1,740 to 2,320, lands in its context and is
       silently overwritten by the lane's context save at cycle 2,310.
     - serious
     - Context words are host-owned or lane-owned. Host-owned words take
       effect at the next context load. Lane-owned words are written only
       while the channel is disabled, and a write to an enabled channel is
       dropped with an error bit. ``cfg_ready`` is low at most 80 cycles, and
       the receive FIFO covers that time.
     - ``inflight``
   * - R6
     - The frozen decoder dropped the reserved bits, so the smoothing weight
       would have needed new lane pins and a change of the top. Twelve weight
       flops without spare enable flops also need load muxes, a decode and a
       select, about 30 cells more than the spares planned.
     - serious
     - ``cfg_`` carries whole packet words, reserved bits included, and the
       spare group beside the shape unit holds about 16 flops and 60 gates.
     - ECO run
   * - R7
     - A chain that ends on a lane-exit lockup latch drives ``scan_out`` after
       the falling edge, about 29 ns into the 40 ns shift cycle, where the
       20 ns output budget allows 18.8 ns.
     - minor
     - Every chain ends on a top-level flop.
     - scan flush simulation, shift-mode timing of the chip
   * - R8
     - Mirroring lanes 1 and 3 puts four SRAMs at MY or R180, which a rule
       allowing only R0 and MX forbade.
     - minor
     - Any orientation without 90 degree rotation is allowed.
     - floorplan check script
   * - R9
     - At a die height of 2.2 mm an edge has 1,560 um between its corner
       cells, while the west and east edges each needed 20 pads, 1,600 um
       before fillers.
     - serious
     - The die is at least 2.3 mm high, and three east supply pads move to
       the north and south edges.
     - chip placement run with the pad ring
   * - R10
     - A lane of 860 x 590 um with two SRAMs and 6,000 cells is 65.6% full,
       and its logic band would reach about 75% after the clock tree and
       repair.
     - serious
     - Lanes of about 860 x 660 um. The first floorplan's east column is
       dropped and ``u_ref`` moves into the band, which keeps the chip at 52%
       on a core of about 1.94 x 1.66 mm.
     - lane and chip placement runs, floorplan check script
   * - R11
     - Skew as the timer reports it includes the derate on about 1.8 ns of
       unshared tree, about 0.18 ns. Trees built to 0.2 ns in a lane and
       0.4 ns at the top can then read 0.78 ns against the 0.6 ns limit.
     - serious
     - Skew is measured with the sign-off derates, and the physical budgets
       are 0.15 ns in a lane and 0.25 ns at the top. Release 1.2 derives them
       again from top 24: 0.15 ns in a lane and 0.35 ns over every sink of
       both levels, with 0.19 ns for the derates (specification, section
       Clock tree).
     - insertion delay and skew script, at both corners
   * - R12
     - A placement gate of -5% of the period with ideal clocks lets a path
       between the levels reach about -1.15 ns once the tree's skew and
       variation are added.
     - minor
     - The flow adds 0.4 ns of setup uncertainty until the clock tree is
       built.
     - lane and chip placement runs
   * - R13
     - A data-bit edge near mid-epoch nearly cancels the prompt sum. The
       product tap x conj(P) / abs(P)\ :sup:`2` is then noise divided by
       noise, P = 0 gives no result at all, and the bad shape enters the
       history with no flag.
     - serious
     - A prompt floor. Below it the epoch is reported weak, the history is
       left unchanged and no fit is run. A restarted channel waits for its
       first complete epoch that is not weak.
     - ``databits``
   * - R14
     - With no reflected path the reflected amplitude tends to zero, the
       column of its delay in the fit vanishes, and the four-parameter system
       is singular.
     - serious
     - Limits on the pivot, the reflected amplitude and the reflected delay.
       Past them the fit falls back to the line of sight alone and says so in
       its status, or reports no fit.
     - ``reftable``
   * - R15
     - A channel that is disabled, given a new code phase and enabled again
       within its own block loses the new phase, because the save at the end
       of that block overwrites it.
     - serious
     - A disable abandons the block in flight with no dump and no context
       save until its dump begins, and completes it whole after that. A
       lane-owned write for that channel waits until the block's save is
       written.
     - ``inflight``
   * - R16
     - Reset does not disable channels whose enables are kept in SRAM, so
       after power-up channels run from random contexts.
     - serious
     - Enables are held in flops cleared by reset. SRAM contents are undefined
       after reset, and the host writes a channel's context before enabling
       it.
     - ``restart``, ``reset``
   * - R17
     - A time mark stamped in the core domain resolves only whole sample
       words (489 ns), and reading a counter of the sample domain directly
       from the core domain can catch it while it changes.
     - serious
     - ``time_mark`` is synchronized into ``sample_clk`` and stamped there with
       the sample count. The held stamp crosses by a toggle, with a fixed
       latency.
     - ``timemark``
   * - R18
     - The fit read the table entry nearest to its argument, so the model
       jumped by a table step wherever ``x_k - tau`` crossed half an entry. In
       the ``inflight`` run the double-precision model's tau lay 6e-6 chip
       from such a boundary, and the design's tau came out 24 LSB away. On
       fits that run four iterations without converging, and on decisions
       near the fallback limits, any rounding difference grows, so the
       design missed a tolerance of 4 LSB against a double-precision model in
       the ``restart``, ``inflight`` and ``overrun`` runs.
     - serious
     - Linear interpolation between entries, so that the model is continuous
       in tau and d. The fit's arithmetic is specified bit for bit, the
       reference model follows it, and ``FIT`` packets are compared exactly.
       The model's self-check holds the fixed-point fit to a double-precision
       fit on converged shapes.
     - ``restart``, ``inflight``, ``overrun``, ``reftable``, model self-check

Floorplan at the 52% outline
----------------------------

The floorplan was revised at RTL freeze for the 52% outline: the lanes are
re-outlined from their contents, ``u_ref`` leaves the crossing of band and
spine, and the estimator is gathered around it. F1 and F2 were found in the
plan's own revision. F3 to F7 were found by a review of the revised sections
Floorplan, Clock tree and RTL freeze of the specification against the
requirements, which worked the area per region, the tracks through the
crossing, the clock path and the pad ring. The cases that held are the core
and die figures (51.7%, 8.543 mm\ :sup:`2`), the pad lengths against the
lengths between corners on every edge, the trunk (five ``sg13g2_buf_16``
stages, 0.66 to 0.82 ns at the slow corner), the shift-mode port hold repair
by one delay cell, and the host outputs into 10 pF (about 10.5 ns of 20 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The estimator and ``u_ref`` (about 310,000 um\ :sup:`2`) gathered in one
       400 um spine arm beside the lanes (about 370,000 um\ :sup:`2`) fill it
       to 83%, while the rest of the top sits at about 31%.
     - serious
     - The spine is 600 um wide, so each arm has 521,000 um\ :sup:`2`, and the
       lanes are 869 um high at 61%.
     - chip placement and global routing runs (top 14 on)
   * - F2
     - Lanes of 900 to 1,050 um cannot fit: a square 4.90 mm\ :sup:`2` core
       leaves at most about 930 um a lane, and a 1,050 um lane needs a 9.18
       mm\ :sup:`2` die.
     - serious
     - The lane outline is derived from the chosen core shape: 860.16 x
       869.40 um beside a 600 um spine.
     - lane 6 run, utilization script
   * - F3
     - Skew as the spread of derated arrival over all sinks takes the 5%
       derate on the whole arrival: 1.05 x 2.95 - 0.95 x 2.55 = 0.675 ns for a
       physical spread of 0.40 ns, over the 0.6 ns limit.
     - serious
     - The skew script credits back the early-late spread of the path that
       every sink shares, from the pad to the trunk's end, as common path
       pessimism removal does (about 0.14 ns on 1.4 ns of shared path).
     - insertion delay and skew script on the routed chip
   * - F4
     - The north arm, less ``u_ref`` and its halo, has 486,000 um\ :sup:`2` of
       rows. The estimator's 280,000 um\ :sup:`2` fills it to 58% at synthesis
       and 66 to 69% after 15 to 20% growth, above the 60% by which the 400 um
       spine was rejected.
     - serious
     - The estimator also takes the crossing's free rows, which lie next to
       the lanes' estimator ports. Global placement with ``u_ref`` in the north
       arm spread the top's cells over both arms and the band at about 40%
       each and met the placement gate.
     - chip placement runs (top 14 on)
   * - F5
     - The 0.4 ns from the crossing to the lane clock pins cannot be met at the
       slow corner: the trunk's AND gate takes 0.25 ns, and the tree must
       cover 584 to 925 um, 0.48 to 0.69 ns in all.
     - minor
     - The trunk's share is 0.85 ns and the crossing's 0.6 ns. The lane's own
       insertion was 1.57 ns after its tree (lane 6) against 1.2 ns, so the
       total stands at 3.37 ns against 3.5 ns. Release 1.2 derives the shares
       again from top 24: 0.25 ns for the pad, 0.75 ns for the trunk, 0.75 ns
       for the crossing and 1.25 ns in the lane, 3.0 ns in all
       (specification, section Clock tree).
     - insertion delay and skew script on the routed chip
   * - F6
     - The track counts were misstated: the crossing has 600 / 0.48 x (0.35 +
       0.85) = 1,500 vertical tracks below TopMetal1, not 1,670.
     - minor
     - Figures corrected in the specification: 1,500 tracks for about 600
       wires, 40%.
     - chip global routing runs
   * - F7
     - The chip holds about 115,000 cells against the requirements' estimate
       of about 31,000.
     - minor
     - None needed in the floorplan. The specification records the first
       synthesis at 20 taps as the planned size (section Levels), and the
       outline follows the synthesized areas.
     - size check of the sign-off command

Late change
-----------

Rows R19 to R26 of the late change (Anticosti-MCB late change) were worked
against its RTL and the patched model. Rows R27 to R35 come from a review by
one that took no part in the change, worked from the requirements' Late
change section and the document Anticosti-MCB late change alone, commonest
cases first, for about ten minutes; it found one serious fault and eight
minor ones, and its serious fault is R23's. R19 and R20 were shown failing in simulation on
the first form of the patch, in which the shape unit read the channel's
weight flops directly, through the sequencer's channel number, all through
the update. Figures from that form come from ``make eco-bench`` on it. R19,
R21, R23 and both cases of R34 are also planted as faults in the patched
copy, and the sign-off command's fault check shows the bench failing on each.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Id
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R19
     - The shape unit writes the last word of a shape after the sequencer
       has saved the channel and started the next one. Read through the
       sequencer's channel number, taps 18 and 19 of a shape were smoothed
       with the next channel's weight: channel 4 at 1/4 read 30719 at tap 18
       after epoch 2, where 16383 was worked out, because channel 5 runs at
       1/32. After channel 5 of a lane the number reaches 6, past the weights,
       so with every field at 0 the ``workload``, ``inflight`` and
       ``overrun`` runs failed on the ``FIT`` of channels 11 and 5.
     - serious
     - The shape unit copies the weight with the channel's other flags when
       the prompt word arrives and uses the copy to the end of the update.
     - ``weights``, the frozen runs, fault ``eco_fault_live_weight``
   * - R20
     - A ``CHAN_CTRL`` that changes the weight lands between the shape unit's
       read of a smoothed word and its write. The words before it were
       updated with the old weight and the rest with the new one: channel 6
       after epoch 2, ``u_hist`` word 12 (taps 8 to 11) differed at tap 11
       only (``3d40`` for ``3d37``), and words 13 and 14 at every tap.
     - serious
     - As R19: one copy of the weight for the whole update, so the update in
       progress keeps the old weight.
     - ``weightchange`` (writes 25 and 55 cycles into the update)
   * - R21
     - With only the shape unit's copy, a weight written after the lane has
       started the channel's last block of an epoch, but before the prompt
       word (more than 500 cycles later), would reach that epoch's update, while
       the band, rates and restarts written then apply from the next block.
       The host could not tell from the block timing which epoch a weight
       reaches, and the bench's model, which applies every setting at a block
       start, does not match: planted as a fault, a write 250 cycles into
       channel 6's last block of epoch 3 changed that epoch's ``FIT`` (b 495
       where the model gives 5013).
     - minor
     - The sequencer takes the weight with the band when it starts the
       channel's block (``work_weight``), and the shape unit copies it. A
       weight then follows the rule of every other channel setting.
     - ``weightchange``, fault ``eco_fault_weight_at_prompt``
   * - R22
     - Full scale at the shortest and longest weight: a smoothed +32767 and a
       new -32768 give a difference of -65535, which needs 17 bits. The step
       is -16384 at 1/4 and -2048 at 1/32, giving 16383 and 30719, then 4095
       and 28735 one epoch later. In the other direction -32768 becomes
       -16385 and -30721. The step never exceeds the difference, so the sum
       stays between the two values and cannot overflow.
     - none
     - None needed: no saturation and no wider adder.
     - ``weights`` (saturated taps 17 to 19, tap 18 read after epochs 1 to
       3), model self-check
   * - R23
     - The arithmetic shift rounds every step down. A shape held 31 above
       the smoothed value never moves it at 1/32 (100 stays 100 against a
       shape of 131), while from above the value reaches the shape exactly.
       With noise that spreads the fraction evenly, the smoothed shape sits
       about (2\ :sup:`k` - 1)/2 below the mean shape: 15.5 LSB at 1/32
       against 3.5 at 1/8, or 0.09% of the prompt, on every tap but the
       prompt. On a shape with a reflection of 0.3 at 0.4 chip, the model's
       fit moves tau by +1.75/4096 chip at -15.5 LSB, against +0.33 at the
       frozen -3.5 (R27 raised it to serious).
     - serious
     - The step's lowest bit is set whenever a bit shifted out is set (codes
       1 to 3). Code 0 still truncates, so that a field of 0 keeps the frozen
       results. The model's mean error under noise is 0.00, -0.02 and
       0.00 LSB at 1/4, 1/16 and 1/32. Rounding to nearest missed setup by
       0.264 ns in its layout ECO (late 3), and the lowest-bit form on lane 7
       by 0.155 ns (late 6). On lane 9, with the second repair routing only
       the nets that it changed, it meets setup at sign-off with +0.204 ns
       (late 9), every check passing but the record of release 1.0's figures.
     - model self-check; fault ``eco_fault_weight_truncated``; run late 9
       (sign-off of the lane ECO)
   * - R24
     - Restart: a weight written with a restart, or before the channel's
       first complete epoch. The first good epoch fills all three slots, so
       no weight applies, and the next good epoch uses the new weight. A
       restart does not touch the weight flops.
     - none
     - None needed.
     - ``weightchange`` (channel 2), ``weights``
   * - R25
     - A weight written during a weak epoch: the weak epoch leaves the
       history and the weight has no effect there. The next good epoch uses
       the weight taken for its own last block.
     - none
     - None needed.
     - ``weightchange`` (channel 1)
   * - R26
     - Spare cells: the RTL needs 16 two-way load muxes and two more for the
       select, against 14 ``sg13g2_mux2_1`` in the spare group.
     - minor
     - None in the RTL. The spare scan flops are off the chain, so their
       scan input and enable can serve as the load mux.
     - layout ECO, not run here
   * - R27
     - Review, full scale and dead band at 1/32: the case of R23, worked from
       the document alone, which states neither the one-sided dead band nor
       its effect on the fit.
     - serious
     - As R23. The document's section Rounding now gives the stop band and
       mean error of each weight and the shift of tau that they cause.
     - as R23
   * - R28
     - Review, spare cells: a select of 2 bits from 6 channels needs one
       four-way and two two-way muxes for each bit, so the select and the 16
       load muxes need 20 two-way muxes against 14 spares, six short and not
       four as the document counts.
     - minor
     - Fixed in the document (section Design), which counts one four-way and
       two two-way muxes for each bit, 20 two-way muxes against 14 spares.
       The layout is not affected: the ECO maps the copied logic and takes a
       spare only where one of the mapped kind is left.
     - run late 9 (18 spares used)
   * - R29
     - Review: the document loads the shape unit's copy of the weight "when
       the prompt word arrives" without its source or reset, and describes
       R21 as the weight taken at the prompt word, which is also when the
       fixed design takes its copy.
     - minor
     - Fixed in the document (section Design), whose register table gives
       each weight register's clock, source and reset. The shape unit's copy
       is loaded from ``work_weight`` in the cycle that the prompt word
       arrives and has no reset, and R21's fault is described as the copy
       taken from the channel's own weight flops.
     - ``weightchange``, fault ``eco_fault_weight_at_prompt``
   * - R30
     - Review: a weight written around the start of the channel's last block
       reaches "either of the two" updates, with no window in cycles.
     - minor
     - Fixed in the document (section When a new weight takes effect): a
       ``CHAN_CTRL`` taken two or more cycles before the sequencer starts the
       channel's block reaches it, and the start of the k-th enabled channel's
       last block lies between 3 + 543k and 3 + 608k cycles after
       ``blk_valid`` (one-off simulation, not kept).
     - ``weightchange``
   * - R31
     - Review: a repair margin of 0.3 ns on a flow said to read about 0.2 ns
       better than sign-off should leave about +0.1 ns, where late 1 read
       +0.044 ns.
     - minor
     - The margin is a target that the repair does not reach, and sign-off
       times the slow corner at 1.12 times the extracted capacitance, which
       the shipped lane ECO does not apply (Timer correlation of the chip).
       Late 4 to late 6 scaled the ECO's extraction alike.
     - runs late 1, late 4 to late 6
   * - R32
     - Review: ``make eco-synth`` reports 19,548 cells and the size check
       19,546.
     - none
     - None needed: the synthesis count includes the lane's two SRAMs.
     - ``signoff run --only size``
   * - R33
     - Review: the patched specification was thought to give the 3% bound as
       about 180 of 6,000 cells.
     - none
     - None needed: the specification gives 715 (lane) and 1,287 (chip); the older
       sentence was in the late change document. The bounds follow the
       frozen lane and chip, 722 of lane 21's 24,095 cells and 1,330 of
       the 44,340 of top 36 (run 14).
     - goal ``cells_moved`` of both ECO configurations
   * - R34
     - Review: none of the 50 mutants fell in the new logic, and no planted
       fault covers a wrong decode of code 1 or a logical shift in place of
       the arithmetic one.
     - minor
     - Both are planted in the shipped patch: code 1 decoded as the shift of
       1/8 (38 misses in ``weights``) and the step of 1/32 shifted logically
       (29 misses). The step truncated at every weight (R23) is a third new
       fault (91 misses).
     - faults ``eco_fault_weight_one``, ``eco_fault_logical_shift`` and
       ``eco_fault_weight_truncated`` (``signoff run --only faults``, 6 of 6)
   * - R35
     - Review: the spare flops come from the group that the document
       rejected for spare gates, the clock of the 14 flops outside the shape
       unit and the test cost of keeping all 16 off the scan chain are not
       stated, and ``make eco-lane-cones-case`` is in no target table.
     - minor
     - Fixed in the document (sections Design and Layout ECO). The flops are
       taken from the group because a new flop would need a new leaf of the
       clock tree. The 14 flops of ``corr_lane`` hang on the ``core_clk``
       leaves that placement gave the spares, and the shape unit's two move to
       a leaf of its gated clock. All 16 stay off the chain, so no scan pattern
       reaches the paths of codes 1 to 3 (about 200 cells). No ATPG is run.
       ``make eco-lane-cones-case`` is in the layout ECO's target table.
     - run late 9, ``make eco-lane-cones-case``
