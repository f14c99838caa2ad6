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

The smoothed shape is updated by ``smooth + ((shape - smooth) >>> k)`` in 16
bits. The difference takes 17 bits, and the result lies between the old
smoothed value and the new shape, so it needs no saturation at any weight.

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
   * - around the moment the lane starts the channel's last block, which
       follows the slots of the enabled channels ahead of it in the lane
     - either of the two above
   * - together with a restart, or before the channel's first complete epoch
     - the first good epoch after the restart fills all three history slots
       with the new shape and uses no weight, so the weight acts first on the
       next good epoch
   * - during a weak or partial epoch
     - nothing is updated at that epoch's end, and the next good epoch uses the
       weight taken for its own last block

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
     - Loaded
   * - ``weight``
     - 12
     - ``corr_lane``
     - from ``cfg_data`` bits 3:2 by a ``CHAN_CTRL`` to the channel, with the
       enable and band; cleared by reset
   * - ``work_weight``
     - 2
     - ``corr_lane``
     - with ``work_band`` when the sequencer starts a channel's block;
       cleared by reset
   * - ``weight``
     - 2
     - ``lane_shape``
     - with the channel's other flags when the prompt word arrives

The remaining logic is the six-way write decode (the enable flops' own
decode), the per-channel select of the weight at the block start, and a
four-way mux of the shifted difference ahead of the 16-bit adder. The flow's
synthesis of the patched lane (``make eco-synth``) has 2,372 flops against
2,356 for the frozen lane. Its cell count, 19,548 against 19,641, does not
measure the added gates, because ABC restructures the whole lane on every
run. Counted from the RTL, the change needs the cells below. The spare group
is the one that the lane's placement script places beside the shape unit.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells needed
     - Spare group
   * - flops with reset
     - 16
     - 16 ``sg13g2_sdfrbpq_1``
   * - load muxes
     - 16 two-way
     - 14 ``sg13g2_mux2_1``
   * - select of 2 bits from 6 channels
     - 2 four-way and 2 two-way
     - 18 ``sg13g2_mux4_1``
   * - shift mux of the 16-bit step
     - 16 four-way
     -
   * - write decode and load enables
     - about 10 gates
     - 8 NAND2, 6 NOR2, 6 AND3, 4 AOI21, 4 inverters

The two-way muxes are four short. The spare flops stay off the scan chain, so
their scan input and scan enable can serve as the load mux (the flop's own
output fed back to D), which frees 16 two-way muxes. That choice belongs to
the layout ECO, which is not part of this change.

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
   * - ``make eco-synth``
     - the flow's synthesis of the patched lane, in ``build/eco/flow_lane``

The ECO's sign-off configuration (``corr_lane-eco``) includes the lane's
locked limits and names the patched copy through its design file. It holds
the parts that the RTL, the bench, coverage and mutants need, the synthesized
netlist of ``make eco-synth``, and three faults of the change, each a patch in
``tests/cases`` that the bench must catch: the codes of 1/16 and 1/32
swapped, the shape unit reading the sequencer's weight through the update
(R19), and the weight taken at the prompt word (R21). The layout ECO adds its
database and GDS, the lane's modes and port budgets, and the ``[frozen]``
table below.

Layout ECO
----------

The change is taken into the signed-off lane by a script on its final
database (``flow/corr_lane/late_change.tcl``). The frozen RTL and the lane's
flow scripts stay as they are. The logic comes from the patched synthesis of
``make eco-synth``, and ``flow/corr_lane/late_change_cones.py`` decides how
much of it must be copied.

With every new register at 0, the patched lane computes the frozen lane's
function. The script simulates both netlists on the same random register and
port values and finds, for each net of the patched cones, a net of the frozen
lane of the same function or its inverse. Copying stops at such nets where
the weight has no effect on them. Where it has, the frozen net is a place at
which the new logic can take over the frozen net's loads. Of those places,
the ones furthest from the weight are dropped as long as the frozen lane's
logic, simulated again with the remaining places driven by the new logic,
still gives every register input, macro pin and output its patched function.
The patterns include signed buses of random length, since the update's carries
run the whole width of its adders. Independent random bits alone once let a
place through that the equivalence check then failed on the top two bits of
every smoothed word.

The copied logic is mapped again by ABC with a delay target, and the edit
list is generated from it for each run. The script then:

* takes the 16 spare flops for the new registers, with their scan input and
  enable left tied, and moves the shape unit's two weight flops to a leaf of
  the shape unit's gated clock;
* takes a spare of the same kind for every mux of the mapped logic, and
  places every other new cell at the centre of the pins that it joins. Spare
  gates are not used, because the group lies beside the shape unit while the
  weights' write decode starts at the configuration registers;
* removes the frozen cells whose loads all moved to the new logic, with their
  antenna diodes;
* legalizes the new cells with every other cell locked, repairs setup along
  the update path, unlocks only the frozen cells that the repair resized, and
  legalizes again;
* routes every signal net again, as the lane's own ECO stage does, and adds
  antenna diodes;
* in a second session (``flow/corr_lane/late_change_repair.tcl``), repairs
  design rules and setup once more on the extracted wires of that route,
  routes again if the repair changed anything, and adds fill.

Setup is repaired with a margin of 0.3 ns on the flow's timing, which reads
the update path about 0.2 ns better than sign-off. The margin stays below the
lane's own slack, so that the repair leaves the rest of the lane alone.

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

``LANE_START`` must be given on every call, or the lane is first built from
scratch in the checkout's own build folder. The ``[frozen]`` table of the
configuration keeps the ports, pins, pin order, outline and placement of the
start database. Its exceptions are the frozen cells that the ECO removed or
moved, as the run lists them in ``late_removed.txt`` and ``late_moved.txt``,
and the goal ``cells_moved`` holds the moved cells to 3% of the 23,839
standard cells of the start database (715).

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
the goal ``cells_moved`` holds the moved cells to 3% of the chip's 42,923
standard cells (1,287).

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
testbench of the patch as committed with this section. Some runs predate the
last rewording of the patch's documents.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make eco-model-check``
     - PASS, 175 checks
   * - ``make eco-bench``
     - 11 of 11 runs pass (the nine frozen runs, ``weights``,
       ``weightchange``), 57 s of runs. ``weights`` checked 40 ``PROMPT``,
       30 ``FIT`` and 150 ``HIST_DATA`` packets, ``weightchange`` 25, 18 and
       70, all exactly against the patched model
   * - ``make eco-bench-frozen``
     - 9 of 9 frozen runs pass on the patched RTL with every weight field at
       0, 50 s of runs
   * - ``make eco-function``, coverage
     - lines 99.846% (647 of 648), branches 99.733% (374 of 375); the one
       point missed is the shape unit's abort, as in the frozen lane
   * - ``make eco-function``, mutants
     - 29 of 30 and 18 of 20 in control logic caught, the same three
       survivors as the frozen lane; none of the 50 mutants fell in the new
       weight logic
   * - ``signoff run signoff/corr_lane_eco.toml --only faults``
     - 3 of 3 faults caught, two by ``weights`` and one by ``weightchange``
   * - ``make eco-rtl-case``
     - the patch stops on the moved source (``Hunk #5 succeeded at 341
       (offset 1 line)``)
   * - ``make eco-synth``
     - 2,372 flops (2,356 frozen), 19,548 cells
   * - ``signoff run signoff/corr_lane_eco.toml --only size``, on that
       synthesis
     - pass, 17,698 logic cells of the 36,000 allowed (``synth_cells``
       19,546)
   * - ``signoff run signoff/corr_lane_eco.toml --only gatesim``, on that
       synthesis
     - all 11 runs pass on the synthesized lane from three random starts and
       from all ones (44 runs); the check itself fails, since the final
       netlist needs the layout ECO's database
   * - ``make eco-lane-layout``, run late 1
     - 177 cells added (23 spares used), 41 removed, 18 resized, 9 moved of
       the 729 allowed; routed with no violation and no antenna
   * - ``make eco-lane-signoff``, run late 1
     - SIGNOFF PASS, setup +0.044 ns (update path, slow corner), hold
       +0.039 ns (fast corner), equivalence with the patched synthesis and
       gate-level simulation of the final netlist included
   * - ``make eco-lane-cones-case``
     - the edit list stops on a start netlist with one gate swapped (140
       registers differ)

Because no mutant fell in the new logic, the faults above stand in for it.
An estimate of the update path's timing comes from a one-off OpenSTA run,
which is not part of the repository, on the synthesized netlists of both
lanes at the slow corner with the lane's SDC, an ideal clock and no wires.
The worst path into the smoothed word register runs from the tap slot count
through the subtractor, the new shift mux and the adder. Its slack fell from
1.724 ns to 1.202 ns. The layout ECO adds the wires to and from the spare
group.

The cases that were worked through the change, and the faults that they
showed in its first form, are listed in Anticosti-MCB design review, section
Late change.

Runs late 1 and chip late 1 have run records of their own. Not run here: the
lock check, which has no locked copy to compare with in this checkout, and
the effect of the coarser dead band at 1/32 on the fit. The specification's
late change section gives the 3% of moved cells as about 180 at 6,000, a
figure older than the lane's synthesis (19,641 cells).
