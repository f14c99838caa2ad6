Anticosti-MCB late change
=========================

Field data call for slower shape smoothing than the fixed weight of 1/8 of the
signed-off design. The late change makes the smoothing weight a per-channel
field in the ``CHAN_CTRL`` control byte, which the lane already receives
whole on ``cfg_``. The top is unchanged, and the lane changes only in its
channel flags, its sequencer and its shape unit. The RTL, the reference model
and the testbench of the frozen design stay as they are, and the change is
kept as a patch that the make flow applies to a copy of them.

Weight field
------------

The weight is held in control bits 3:2 of ``CHAN_CTRL``. A field of 0 keeps
the weight of 1/8, so a host that writes these bits as zero sees exactly the
behaviour of the frozen design. Bits 7:4 stay reserved and are ignored.

.. list-table::
   :header-rows: 1

   * - Bits 3:2
     - Weight
     - Shift k
   * - 0
     - 1/8
     - 3
   * - 1
     - 1/4
     - 2
   * - 2
     - 1/16
     - 4
   * - 3
     - 1/32
     - 5

The smoothed shape is updated by ``smooth + (((shape - smooth) >>> k) | s)``
in 16 bits. For a field of 0, s is 0 and the step is truncated exactly as in
the frozen design. For the other fields, s is 1 when any of the k bits that
the shift drops is 1, which sets the step's lowest bit (von Neumann
rounding). The difference takes 17 bits, and the result lies between the old
smoothed value and the new shape, so it needs no saturation at any weight.

Rounding
~~~~~~~~

A truncated step never reaches a shape that lies less than 2\ :sup:`k` above
the smoothed value, while from above it reaches the shape exactly. Under noise
wider than 2\ :sup:`k` the smoothed shape therefore sits on average
(2\ :sup:`k` - 1)/2 LSB below the mean shape, on every tap but the prompt,
whose shape is always 1.0. With the sticky lowest bit, a difference smaller
than 2\ :sup:`k` still moves the smoothed value by one LSB towards the shape,
from either side, so a steady shape is reached exactly, and under noise the
errors of odd and even steps cancel.

.. list-table::
   :header-rows: 1

   * - Weight
     - Step
     - Stop band, smoothed less a steady shape (LSB)
     - Mean error under noise (LSB)
     - Shift of tau (1/4096 chip)
   * - 1/8
     - truncated
     - -7 to 0
     - -3.5
     - +0.33
   * - 1/4, 1/16, 1/32
     - sticky lowest bit
     - 0
     - 0
     - 0
   * - 1/32, truncated
     - truncated
     - -31 to 0
     - -15.5
     - +1.75
   * - 1/32, rounded to nearest
     - bit k-1 as carry-in
     - -15 to +16
     - +0.5
     - -0.14

The mean errors are those of the model's self-check, which smooths a steady
shape under noise of +/-64 LSB for 20,000 epochs and reads -3.51 LSB at 1/8
and 0.00, -0.02 and 0.00 LSB at 1/4, 1/16 and 1/32. The same check on a model
that truncates at every weight reads -1.51, -7.50 and -15.51 LSB and fails.
The shift of tau is that of the model's double-precision fit when the mean
error is added to every tap but the prompt of a shape with the line of sight
0.05 chip late and a reflection of 0.3 at 0.4 chip. On a line-of-sight shape
alone every shift is below 0.3/4096 chip. Smoothing the two-path shape under
Gaussian noise of 30 LSB for 4,000 epochs and fitting every epoch moved the
mean tau at 1/32 by +1.97/4096 chip with truncation, +0.08 with rounding to
nearest and +0.14 with the sticky bit, the last two within the run's
scatter. These fit figures come from one-off runs of the patched model,
which are not part of the repository.

Truncated at 1/32, the step would move tau by about 1.75/4096 chip (13 cm of
C/A code) when a channel's weight changes from 1/8 to 1/32, and the offset
would be 4.4 times that of the frozen weight. Rounding to nearest, with bit
k-1 of the difference as the adder's carry-in, leaves +0.5 LSB, but it puts a
carry into the lane's adder, which the layout ECO then cannot reuse, and its
layout (run late 3) missed setup at sign-off by 0.264 ns. The sticky bit is
an OR of early bits of the difference into the adder's lowest step bit, and
removes the offset altogether. Its layout on the lane's own clock tree
(run late 9) meets setup at sign-off with +0.204 ns on the update path
(section Results). The weight of 1/8 keeps its truncation, because a field of 0 must
give the frozen results exactly, so moving a channel between 1/8 and another
weight shifts tau by about 0.33/4096 chip on that shape.

When a new weight takes effect
------------------------------

The lane takes a channel's weight when it starts the channel's block, as it
does the band, and the update at an epoch end uses the weight taken for the
epoch's last block. The shape unit keeps its own copy from the prompt word to
the end of the update, so every word of a shape is updated with one weight.

.. list-table::
   :header-rows: 1

   * - Weight written
     - Update that uses it
   * - in mid-epoch, before the lane starts the channel's last block of the
       epoch
     - that epoch's update
   * - while the lane runs the channel's last block of an epoch, or while its
       shape unit updates that channel's shape
     - the next epoch's update, the update in progress keeping the old weight
       in every word
   * - together with a restart, or before the channel's first complete epoch
     - the first good epoch after the restart fills all three history slots
       with the new shape and uses no weight, so the weight acts first on the
       next good epoch
   * - during a weak or partial epoch
     - nothing is updated at that epoch's end, and the next good epoch uses the
       weight taken for its own last block

The boundary between the first two rows is exact to a cycle. A ``CHAN_CTRL``
that the lane takes on ``cfg_`` (``cfg_valid`` and ``cfg_ready`` high) two
or more cycles before the cycle in which its sequencer starts the channel's
block reaches that block, and one taken later does not. A lane that is idle
when a block arrives on ``blk_`` starts its first enabled channel 3 cycles
later, and each further enabled channel after the slot of the one ahead,
which is 576 cycles. At an epoch's last block a slot can take up to 608
cycles, because the dump waits for the shape unit, and a channel's first
block after a restart takes 543. The k-th enabled channel of a lane (k from 0
to 5) therefore starts the epoch's last block between 3 + 543k and 3 + 608k
cycles after ``blk_valid``, and a weight written in that window, or held in
front of ``cfg_`` while ``cfg_ready`` is low (at most 80 cycles), may reach
either update. These slot lengths were counted in a one-off simulation of
the ``workload`` and ``weightchange`` runs with the sequencer's starts
printed, which is not part of the repository. It ran on the patch with
rounding to nearest, whose sequencer and shape unit timing are those of the
patch as committed.

A weight write that leaves enable and band as they were restarts nothing and
leaves the history as it is. Reset sets every weight to 0 (1/8). The rules
are stated for the host in Anticosti-MCB interface, section Configuration
rules, of the patched copy.

Design
------

The top's packet decoder passes the control byte of a ``CHAN_CTRL`` to
``cfg_data`` bits 7:0 unchanged, reserved bits included, so the top needs no
change and the lane pins stay as they are.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Module
     - Clock
     - Loaded
     - Reset
   * - ``weight``
     - 12
     - ``corr_lane``
     - ``core_clk``
     - from ``cfg_data`` bits 3:2 by a ``CHAN_CTRL`` to the channel, with the
       enable and band
     - cleared (1/8)
   * - ``work_weight``
     - 2
     - ``corr_lane``
     - ``core_clk``
     - from the channel's ``weight``, with ``work_band``, when the sequencer
       starts the channel's block
     - cleared
   * - ``weight``
     - 2
     - ``lane_shape``
     - the shape unit's gated clock
     - from ``work_weight``, with the channel's other flags, in the cycle that
       the prompt word arrives
     - none, as for the unit's other flags

The shape unit's copy cannot take the next channel's weight, because the
sequencer waits for the unit's decision on the prompt word before it saves
the channel and starts the next one.

The remaining logic is the six-way write decode (the enable flops' own
decode), the per-channel select of the weight at the block start, a four-way
mux of the shifted difference ahead of the 16-bit adder, and the sticky
bit, an OR of the dropped bits selected by the weight. The flow's synthesis of the patched lane (``make
eco-synth``) has 2,372 flops against 2,356 for the frozen lane. Its cell
count does not measure the added gates, because ABC restructures the whole
lane on every run. Counted from the RTL, the change needs the cells below.
The spare group is the one that the lane's placement script places beside
the shape unit.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells needed
     - Spare group
   * - flops
     - 16, of which 14 with reset
     - 16 ``sg13g2_sdfrbpq_1``
   * - load muxes
     - 16 two-way
     - 14 ``sg13g2_mux2_1``
   * - select of 2 bits from 6 channels
     - for each bit 1 four-way and 2 two-way
     - 18 ``sg13g2_mux4_1``
   * - shift mux of the 16-bit step
     - 16 four-way
     -
   * - sticky bit
     - 3 OR gates of 2 to 5 inputs and 1 four-way
     -
   * - write decode and load enables
     - about 10 gates
     - 8 NAND2, 6 NOR2, 6 AND3, 4 AOI21, 4 inverters

Counted so, the change needs 20 two-way muxes against 14 spares and 19
four-way muxes against 18. The count does not decide the layout, because the
layout ECO maps the copied logic again with ABC and takes a spare only where
a mapped cell is of a spare's kind and one is left. Every other cell is added
new (section Layout ECO).

The 14 flops in ``corr_lane`` are spare flops on leaves of the lane's
``core_clk`` tree, where the lane's placement hung them, so the ECO adds no
clock buffer. The two flops of the shape unit move to a leaf of the unit's
gated clock, as the RTL clocks them. All 16 stay off the scan chain, as every
spare flop does (Anticosti-MCB specification, section Scan), so that the
chain and its length stay as signed off. Scan can then neither set nor read
them, and since reset leaves every weight at 0, no scan pattern reaches the
paths of codes 1 to 3 (the shift mux inputs of 1/4, 1/16 and 1/32, the
sticky bit and the weight flops' write decode). That is about 200 cells of
the lane's 24,000. The project runs no ATPG, so this is a count of cells and
not a coverage figure.

Patch and targets
-----------------

``eco/smoothing_weight.patch`` changes ``rtl/corr_lane.sv``,
``rtl/lane_shape.sv``, the model's channel class and package, the testbench
runs, the model's self-check, and the specification and interface. The
targets below work on the copy in ``build/eco/src``.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-rtl``
     - copies ``rtl``, ``model``, ``tb``, ``doc`` and the model's self-check
       into ``build/eco/src`` and applies the patch, and fails if any hunk
       needs an offset or fuzz
   * - ``make eco-rtl-case``
     - the same on sources moved by one line (``tests/cases``), where it must
       fail
   * - ``make eco-model-check``
     - the patched model's self-check
   * - ``make eco-bench``
     - ``signoff run`` on the ECO configuration with lock, design and bench
   * - ``make eco-bench-frozen``
     - the frozen testbench and model on the patched RTL, through the same
       configuration with ``-D design=corr_lane_eco_frozen_bench``
   * - ``make eco-function``
     - lock, design, bench, coverage and mutants on the patched RTL
   * - ``make eco-proofs``
     - the proofs of the surviving mutants (specification, section
       Verification) on the patched RTL
   * - ``make eco-synth``
     - the flow's synthesis of the patched lane, in ``build/eco/flow_lane``

The ECO's sign-off configuration (``corr_lane-eco``) includes the lane's
locked limits and names the patched copy through its design file. It holds
the parts that the RTL, the bench, coverage and mutants need, the synthesized
netlist of ``make eco-synth``, and six faults of the change, each a patch in
``tests/cases`` that the bench must catch:

* the codes of 1/16 and 1/32 swapped;
* code 1 decoded as the shift of 1/8;
* the step of 1/32 shifted logically in place of arithmetically;
* the step truncated at every weight (R23);
* the shape unit reading the sequencer's ``work_weight`` through the update
  (R19);
* the shape unit copying the channel's ``weight`` flops in place of
  ``work_weight`` (R21).

The layout ECO adds its database and GDS, the lane's modes and port budgets,
and the ``[frozen]`` table below.

Layout ECO
----------

The change is taken into the signed-off lane by a script on its final
database (``flow/corr_lane/late_change.tcl``). The frozen RTL and the lane's
flow scripts stay as they are. The logic comes from the patched synthesis of
``make eco-synth``, and ``flow/corr_lane/late_change_cones.py`` decides how
much of it must be copied.

With every new register at 0, the patched lane computes the frozen lane's
function. The script simulates both netlists on the same random register and
port values, which proposes for each net of the patched cones a net of the
frozen lane of the same function or its inverse. A proposal is used only
once a SAT proof (``z3``) confirms it for every value of the registers, ports
and macro outputs. Copying stops at a net that the proof shows equal to a
frozen net whatever the new registers hold. A net that the weight does change
gives a place, a frozen net whose loads the new logic can take over, where
the proof shows the two nets equal with every new register at 0. The
registers' own inputs are offered as places first, because several patched
nets can share one frozen net at rest. The sign of the difference, for
instance, fills the top three bits of the step at 1/8 but only the top two at
1/4, so no single net of the patched step can take its place. Of the places,
the ones furthest from the weight are dropped as long as random patterns and
then the proof show that the frozen lane's logic, with the remaining places
driven by the new logic, still gives every register input, macro pin and
output its patched function.

Random patterns alone passed a frozen net as the top bit of a smoothed word,
which differs only when a carry runs the adder's whole width, and the
equivalence check of runs late 3 to late 5 then failed on the top two bits of
every smoothed word. On the same inputs the proof refuses that net and four
sets of places that 4,096 patterns had passed, and the script then copies 253
cells in place of 227. The script stops if ``z3`` gives no answer.

The copied logic is mapped again by ABC with a delay target, and the edit
list is generated from it for each run. The script then:

* takes the 16 spare flops for the new registers, with their scan input and
  enable left tied, and moves the shape unit's two weight flops to a leaf of
  the shape unit's gated clock;
* takes a spare of the same kind for every mux of the mapped logic, and
  places every other new cell at the centre of the pins that it joins. Spare
  gates are not used, because the group lies beside the shape unit while the
  weights' write decode starts at the configuration registers. The flops are
  taken from the group all the same, because a new flop would need a new leaf
  of the clock tree;
* removes the frozen cells whose loads all moved to the new logic, with their
  antenna diodes;
* legalizes the new cells with every other cell locked, repairs setup along
  the update path, unlocks only the frozen cells that the repair resized, and
  legalizes again;
* routes every signal net again, as the lane's own ECO stage does, and adds
  antenna diodes. The strip between the die's left edge and the core is
  blocked on every layer for the detailed router, so that the lane's
  abstract keeps its obstruction from x = 4.8 um;
* extracts that route in a session of its own, with the chip's sign-off ECO
  script (``flow/anticosti/signoff_eco_parasitics.tcl``), which writes one
  SPEF for each corner with sign-off's capacitance scale (1.12 at the slow
  corner, 0.88 at the fast one);
* in a third session (``flow/corr_lane/late_change_repair.tcl``), reads those
  SPEF files on the routed database, repairs setup by sizing and then, if
  sizing stops short of 0 ns, by buffers, destroys the wires of the nets
  whose pins changed, routes only those nets, and adds fill.

The repair session never extracts the database that it routes, because
extraction orders the database's wires again and the detailed router then
reads some of them as non-orthogonal (``DRT-1010``). Every other wire of the
first route is kept, so the repair's own timing holds after its route. Each
sizing round reads the SPEF again, because a resized cell keeps its nets, and
pin swaps are off, because they would leave the SPEF naming the wrong pins.
A net that the repair adds is timed on its placement estimate. Setup is
repaired with a margin of 0.3 ns in the first session and of 0.2 ns in the
repair session. The first margin stays below the lane's own slack, so that
the repair leaves the rest of the lane alone.

The ECO's own extraction in the repair session, made after the database is
written, scales capacitance by 1.12 with ``adjust_rc`` and sets the factors
back to 1 after each use, because a second call with the same factors leaves
the next extraction unscaled.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-lane-start LANE_START=DIR``
     - copies the lane's final database, SDC, netlist and SPEF into
       ``build/eco/flow_lane/results/ihp-sg13g2/corr_lane/start``
   * - ``make eco-lane-layout LANE_START=DIR``
     - the edit list, the ECO script, the final report, the GDS and its fill,
       in the flow variant ``late``
   * - ``make eco-lane-signoff LANE_START=DIR``
     - ``signoff run signoff/corr_lane_eco.toml`` on that layout
   * - ``make eco-lane-cones-case LANE_START=DIR``
     - the edit list on a start netlist with one gate swapped, where it must
       stop because registers differ between the lanes

``LANE_START`` must be given on every call, or the lane is first built from
scratch in the checkout's own build folder. The ``[frozen]`` table of the
configuration keeps the ports, pins, pin order, outline and placement of the
start database. Its exceptions are the frozen cells that the ECO removed or
moved, as the run lists them in ``late_removed.txt`` and ``late_moved.txt``,
and the goal ``cells_moved`` holds the moved cells to 3% of the 24,095
standard cells of the start database (722, lane 21 of run 12).
``scripts/frozen_except.py`` writes both from the run's lists and the start
database's count, since both follow the lane that a release freezes.

Chip
----

The top is unchanged, so the chip takes the late change as new lane views
and nothing else. ``make eco-lane-views`` writes the ECO lane's LEF and
Liberty from its final database and extraction, one corner to a session as
for the frozen lane. ``make eco-chip-layout`` then copies the chip's final
database, SDC, netlist and SPEF into
``build/eco/flow_top/results/ihp-sg13g2/anticosti/start`` and runs
``flow/anticosti/late_change.tcl`` in the flow variant ``late``:

* make compares the ECO lane's LEF with the frozen lane's, and stops if they
  differ, since the chip keeps its floorplan, pins and wiring;
* the chip is timed on the start's extraction with the ECO lane's Liberty, in
  a session for each mode (``shift`` first, then ``func``), and every path
  through a lane pin that misses at either corner is listed;
* a miss on such a path stops the stage, because the chip would then need
  edits. Paths that do not touch a lane are timed exactly as before, so the
  start's own misses (the rows of ``anticosti`` in signoff/pending) stay as
  they are;
* with no miss, the database is written unchanged as ``6_1_fill.odb``, and
  the flow's final report and GDS follow, with the ECO lane's filled GDS in
  place of the frozen lane's. The GDS is finished (seal ring and fill) as the
  chip's is.

The chip's configuration ``signoff/anticosti_eco.toml`` shares the chip's
settings (``signoff/anticosti.common.toml``) and names the patched RTL
(``designs/anticosti_eco.json``, whose bench adds the ``weights`` and
``weightchange`` runs), the ECO lane's views and its sign-off report, which
the levels check reads. Its ``[frozen]`` table keeps the ports, pins, pin
order, outline and placement of the start database with no exception, and
the goal ``cells_moved`` holds the moved cells to 3% of the chip's standard
cells. The goal is 1,330, 3% of the 44,340 standard cells of the chip of
the frozen RTL (top 36 of run 14, runs/anticosti_release_1_3.rst), as the
sign-off frozen check counts them (every placed instance but fill, pad and
corner cells, SRAMs and lanes, with antenna diodes and tie cells). The flow
repeats exactly at its thread counts, so each release run starts from that
count. The chip ECO stage prints its start database's count and 3% of it in
its log.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make eco-lane-views``
     - the ECO lane's LEF and Liberty of each corner, in
       ``build/eco/flow_lane/views``
   * - ``make eco-chip-layout``
     - the chip's start copy, the timing of both modes on the new views, the
       final report, the GDS and its finishing
   * - ``make eco-chip-signoff``
     - ``signoff run signoff/anticosti_eco.toml`` on that layout

``make signoff`` builds and signs off both ECO levels after the frozen ones.

Results
-------

Every run below was made on the build machine, on the RTL, model and
testbench of the patch as committed with this section (the sticky lowest
bit), with four threads for the flow and ``-j 3`` for sign-off. The layout
runs start from lane 9, the lane with its own clock tree. Runs late 1 to
late 8, on lane 7, are recorded in the lane's late change ECO record, and
late 9 in the record of the late change on the lane's own clock tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-model-check``
     - PASS, 183 checks
   * - ``make eco-bench``
     - 14 of 14 bench items pass, the nine frozen runs, ``weights`` and
       ``weightchange`` among them, all exactly against the patched model
   * - ``make eco-bench-frozen``
     - 12 of 12 bench items pass on the patched RTL with every weight field
       at 0
   * - ``signoff run signoff/corr_lane_eco.toml --only faults``
     - 6 of 6 faults caught, the weight copied from the channel's flops by
       ``weightchange`` and the other five by ``weights``
   * - ``make eco-synth``
     - 2,372 flops (2,356 frozen); the size check counts 17,826 logic cells
       of the 36,000 planned (``synth_cells`` 19,676)
   * - ``make eco-lane-layout``, run late 9
     - 196 cells added, 18 spares used, 45 cells removed, 20 cells of the
       lane resized by the two repairs and 6 moved of the 715 allowed; the
       second repair routed 41 nets and kept every other wire, with no
       violation and no antenna
   * - ``signoff run signoff/corr_lane_eco.toml -j 3``, run late 9
     - every check passes but ``record``, which holds release 1.0's figures
       of lane 7 and fails for lane 9 alike. Setup +0.204 ns on
       ``u_shape.slot[1]`` to ``u_shape.word_smooth[62]`` at the slow
       corner, hold +0.043 ns at the fast corner, equivalence with the
       patched synthesis and with the RTL on every register, gate-level
       simulation of both netlists, frozen, DRC, LVS, IR drop (0.087%),
       clocks, electrical, the goal and the six faults
   * - the same sign-off, mutants
     - 96.7% of all and 90% of control mutants caught; none of the 50 fell
       in the new weight logic
   * - ``make eco-lane-views``, run late 9
     - the LEF equals lane 9's byte for byte, so ``make eco-chip-layout``
       passes its comparison
   * - ``make eco-rtl-case``
     - the patch stops on the moved source (``Hunk #5 succeeded at 342
       (offset 1 line)``)
   * - ``make eco-lane-cones-case``
     - the edit list stops on a start netlist with one gate swapped (140
       registers differ)

Because no mutant fell in the new logic, the faults above stand in for it.

The cases that were worked through the change, and the faults that they
showed, are listed in Anticosti-MCB design review, section Late change.

Not run here: the lock check, which has no locked copy to compare with in
this checkout, the chip's ECO on the views of run late 9, and any ATPG of the
lane.
