Anticosti-MCB sign-off scripts
==============================

The sign-off command judges each level on its own, with the lane at the top
seen through its abstract and Liberty views. Six targets of the specification
(section Targets) need both levels at once, a simulation the command does not
run, or a limit it does not read, and the project's own scripts measure them.
Each script reads the final layouts of both levels, or the netlists and
parasitics that the sign-off runs exported from them, and fails when its input
is missing or cannot be read. A seventh script reads the layers of the routed
signal and clock wiring, which the sign-off command judges together with the
pins of the chip's pad cells (see Routing layers).

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Check
     - Measures
     - Limit
     - Make target
   * - insertion delay and skew
     - ``core_clk`` arrival at every flop and SRAM clock pin of both levels,
       from the pad, in ``func`` at the slow and fast corners with the 5%
       derates of the SDC
     - 3.5 ns insertion delay, 0.6 ns skew
     - ``signoff-clock-tree``
   * - flat timing
     - setup and hold slack of the chip with each lane's netlist and
       parasitics joined to the top's at the lane pins, in ``func`` and ``shift`` at the
       slow and fast corners
     - slack of at least 0
     - ``signoff-flat-timing``
   * - lane views
     - worst setup and hold slack through every lane pin, with the lanes as
       their Liberty views as the sign-off command reads them and with the
       flat lanes, in ``func`` and ``shift`` at the slow and fast corners
     - no view more than 20 ps kinder than the flat lanes
     - ``signoff-lane-views``
   * - reset simulation
     - the control outputs of the chip and of a lane for 2 us after ``rst_n``
       is held low for its minimum of 250 ns, with every flop and SRAM word
       unknown at the start and all clocks running
     - no unknown bit
     - ``signoff-reset-sim``
   * - scan flush
     - a random stream through every chain in ``shift`` at 25 MHz, compared at
       ``scan_out`` after the chain length traced in the layout
     - every bit back, none unknown
     - ``signoff-scan-flush``
   * - utilization
     - standard cells and SRAMs of both levels over the chip core, each lane
       counted by its contents
     - 52% at the synthesized netlists
     - ``signoff-utilization``
   * - electromigration
     - current in every grid segment and via, and through every supply pad,
       at each level
     - DC limits of the PDK's technology LEF
     - ``signoff-electromigration``
   * - routing layers
     - every wire segment and via of the signal and clock nets of both
       levels, regular and special wiring, pins not counted
     - nothing above TopMetal1
     - ``signoff-routing-layers``

Running the checks
------------------

``make signoff`` builds both levels to GDS from a clean checkout, with the
late change's ECO of the lane and of the chip, runs ``signoff run --record``
on ``signoff/corr_lane.toml``, ``signoff/corr_lane_eco.toml``,
``signoff/anticosti.toml`` and ``signoff/anticosti_eco.toml`` (each into
``build/signoff/NAME``), and then every own check on two pairs of levels. The
frozen lane and chip are checked into ``build/signoff/own``, and the lane ECO
and chip ECO into ``build/signoff/own_eco``. The last step makes the hand-off
views and reports of the four levels from the sign-off runs' parasitics and
workload activity (document Anticosti-MCB integration, section Hand-off
summary).
Steps that wait for nothing else run side by side: the chip is built beside
the lane's ECO and the lane's sign-off run, and each sign-off run starts once
its level is built and its lane's run has ended. The own checks of a pair
start once both sign-off runs of that pair have ended, since they read their
outputs, so the ECO pair waits for ``corr_lane_eco`` and ``anticosti_eco``.
It also waits for the frozen pair's checks, because the chip's
electromigration session takes eight threads and two at once would exceed
the run's peak of 15. The hand-off waits for the ECO pair's checks for the
same reason, and runs one session of three threads at a time.
Every step runs even when an earlier one fails, the failed ones are listed in
``build/signoff/failed.txt``, and the target fails if any did. An own check
is listed under its make target, whose name ends in ``-eco`` for the ECO pair
(``signoff-flat-timing-eco``). ``make signoff-own`` and ``make
signoff-own-eco`` run the own checks of one pair alone on what is built. The
flat checks take their netlists from ``layout/final.v`` and their parasitics
from ``parasitics/CORNER.spef`` of the sign-off runs, so the two levels are
timed with the same extraction as the sign-off itself. Each flat session
first joins the two extractions into one file with ``scripts/flat_spef.py``.
A net that crosses a lane pin is one net of the flat netlist but two in the
extractions, the top's and the lane's, and OpenSTA keeps a single network for
it, so reading the lane's file under its instance path kept one side of each
such net and dropped the other (0.028 of the 0.042 pF of
``u_lane0/est_evt_valid`` at the slow corner of release run 3, and none of the
lane side of any top-driven input). The script joins the two networks at the
lane pin under the top's net name, puts every lane net under its instance
path, and grounds coupling capacitance, as the timers ground it. The paths of the
databases, netlists and parasitics, and the targets that build the levels,
are variables at the top of ``flow/signoff.mk``.

The late change's levels
~~~~~~~~~~~~~~~~~~~~~~~~

Each own check has a twin target with ``-eco`` appended, which runs the same
recipe with the inputs of the ECO pair (``OWN_ECO_SETTINGS`` in
``flow/signoff.mk``). Paths below are under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Input
     - Frozen pair
     - ECO pair
   * - lane database
     - ``flow_lane/results/ihp-sg13g2/corr_lane/eco/6_final.odb``
     - ``eco/flow_lane/results/ihp-sg13g2/corr_lane/late/6_final.odb``
   * - chip database
     - ``flow_top/results/ihp-sg13g2/anticosti/close/6_final.odb``
     - ``eco/flow_top/results/ihp-sg13g2/anticosti/late/6_final.odb``
   * - lane as synthesized
     - ``flow_lane/results/ihp-sg13g2/corr_lane/base/1_synth.odb``
     - ``eco/flow_lane/results/ihp-sg13g2/corr_lane/base/1_synth.odb``
   * - chip as synthesized
     - ``flow_top/results/ihp-sg13g2/anticosti/base/1_synth.odb``
     - the same
   * - netlists, parasitics and workload power
     - ``signoff/corr_lane`` and ``signoff/anticosti``
     - ``signoff/corr_lane_eco`` and ``signoff/anticosti_eco``
   * - lane views for the chip's power grid
     - ``flow_lane/views``
     - ``eco/flow_lane/views``

The chip's synthesis holds the lanes as black boxes, and the late change
leaves it as it is, so both pairs count the chip's own cells from the same
netlist. The late change comes after RTL freeze and keeps the outline, so
the utilization check of the ECO pair holds the frozen synthesis to the range
over the frozen chip core, and fails when the die or core of the lane ECO or
the chip ECO differs from the frozen level's. It reports the starting figure
with the patched lane as the flow synthesizes it (``make eco-synth``), which
has no limit. The reset simulation and the scan flush
read the netlists that the ECO sign-off runs exported, which hold the patched
logic as it was placed, rather than the patched sources under
``build/eco/src``, which the sign-off command's testbench reads. The chains
are traced in the ECO databases, the lane ECO's first, since the chip's chains
pass through the lanes. Electromigration loads each ECO database in the flow
setting of the stage that wrote it (variant ``late``), and the chip ECO draws
for each lane the power of the lane ECO's own run.

``make signoff-cases`` shows each check failing on a bad input kept in
``tests/cases``. A case passes only if its check fails and the log shows every
reason listed in the case's ``.expected`` file.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Bad input
     - Reasons expected
   * - insertion delay and skew
     - ``clock_tree_late.sdc``: 3.0 ns early and 3.7 ns late source latency
       on ``core_clk``, and a clock slew limit of 0.01 ns
     - sinks over 3.5 ns, skew over 0.6 ns, tree pins over the slew limit
   * - flat timing
     - ``flat_timing_tight.sdc`` with 8 ns of setup and hold uncertainty, and
       ``flat_timing_empty.spef`` for the lanes
     - loaded nets without parasitics, negative setup and hold slack
   * - lane views
     - ``lane_views_kinder.sdc``: the chip's SDC with the lane views' checks
       derated by 0.9 (late) and 1.1 (early), against the flat sessions of
       the last ``signoff-lane-views`` run
     - a lane pin read kinder in setup than flat
   * - reset simulation
     - ``reset_sim_none.args``: ``rst_n`` never asserted
     - an output unknown at the lane and at the chip
   * - scan flush
     - ``scan_flush_break.tcl`` on a copy of the stitched lane: the middle
       flop shifting its own output (cut), or with its scan enable tied low
     - the trace ends inside the chain, the flush returns wrong or unknown bits
   * - utilization
     - ``utilization_extra_cells.tcl``: unplaced cells of 600,000 um\ :sup:`2`
       (about a tenth of the chip core) added to a copy of the synthesized
       top; ``utilization_outline_moved.tcl``: a copy of the final chip with
       its die 10 um wider, read as the chip ECO
     - starting utilization outside its range; the chip ECO's outline
       differs from the frozen one
   * - electromigration
     - ``electromigration_fast_clock.sdc``: the lane clocked at 6.8 GHz
     - segments over their limit
   * - routing layers
     - ``routing_layers_topmetal2.tcl``: a 20 um TopMetal2 segment added to
       one signal net in a copy of the chip's final database
     - a segment on TopMetal2

Insertion delay and skew
------------------------

The script reads both levels in one session of OpenSTA at one corner, with the
chip's SDC in ``func``, and takes the late and early arrival of the rising
edge at every edge-triggered ``core_clk`` sink: flops of the top and of the
four lanes, and the 11 SRAM clock pins. It stops if the SRAM count is not 11.
Insertion delay is the latest late arrival. Skew is the latest late arrival
less the earliest early arrival, so that the derates count as the
specification's section Clock tree requires, less the early-late spread that
builds up along the path that every sink shares, from the clock pad to the
last pin before the tree first fans out (the trunk's end). The derates cannot
differ along a shared path, so that spread is credited back as common path
pessimism removal does in the sign-off timer. Lockup latches and clock gates
are not sinks.

With the derates set to 1.0 the script then reports the physical skew as
figures against the budgets of the same section: the spread of arrival over
every sink of both levels (0.35 ns) and inside each lane (0.15 ns). It also
prints the spread over the top's own sinks with each lane entered at the mean
arrival of its sinks, without a budget. None of these figures fails the
check.

In ``shift`` the clock muxes bring the sample and host domains onto
``core_clk`` at 25 MHz, where the insertion and skew limits do not apply, so
only the slew is read there. The slew is read at every pin of the clock tree,
traced back from the sinks, at each corner and mode. The SDCs of both levels set no
clock-path slew limit (``set_max_transition -clock_path``), so the worst slew
is a figure only, and the sign-off command judges clock-pin slew. If an SDC
gains such a limit, its value must be given as ``CLOCK_SLEW_LIMIT`` or the
target stops.

Flat timing
-----------

The script links the top's netlist with the lane's, reads the parasitics of
both levels joined into one file (see Running the checks), and reads the
chip's SDC in the named mode with the clock tree built. It fails on
negative setup or hold slack, on a design with no constrained path, and on any
loaded net without parasitics. Nets with no load (dummy clock loads and spare
cells) and the nets between ports and their pads, which end on the bond side,
carry no parasitics and are not counted. The five worst paths of each check go
to ``flat_timing_MODE_CORNER.rpt``.

Lane views
----------

The chip's sign-off times each lane by its Liberty view, so the chip is
signed off only as far as the views are true to the lane's layout.
``scripts/lane_pins.tcl`` finds the worst setup and hold path through every
lane pin twice in each mode and corner: in a session that loads what the
sign-off command loads for the chip (its database, its parasitics read
before and after the SDC, the lanes' views), and flat, with the lanes'
netlists and the joined parasitics. A recovery or removal check counts as
setup or hold. A path that a set_max_delay bound ends on a pin without a
check, such as an antenna diode beside a lane input, is passed over, since no
view holds such a pin. ``scripts/view_check.py`` fails on any pin that the
view reads more than 20 ps kinder than the flat lanes, on a pin timed flat
but not through the view, and on a table without pins, and it prints the
median and the extremes of the difference for each check and pin direction,
so that a view far too pessimistic shows as well.

Sign-off asks that asynchronous inputs keep a bound by ``set_max_delay
-ignore_clock_latency``. Such a bound counts only the data path, while a
view's check is taken from the lane's clock pin and so subtracts the lane's
own clock insertion. The scan inputs in ``func`` and ``rst_n`` in ``shift``
are timed only by such bounds at the lane pins, and the views read them
about 1 ns kinder there (0.5 ns at the fast corner). They carry no data in
that mode, and the flat check times them, so the comparison lists them as
waived with both figures and does not count them.

The four flat sessions run side by side, then the four view sessions, on two
threads each, in about ten minutes.

Strict antenna deck
-------------------

The PDK's antenna deck, which the sign-off command runs, counts an antenna
diode that only a higher metal joins to the gate. The sign-off tool's closing
notes give a stricter copy, and ``make signoff-antenna-strict`` makes it at run
time from the PDK's own deck with the notes' substitutions, then runs it in
KLayout on the four final GDS (lane, lane ECO, chip and chip ECO, one session
each, side by side, about 12 minutes for a chip). ``scripts/antenna_strict.py``
joins the report's items into one site for each gate, tells the sites inside
an SRAM macro by its outline in the coordinates of the cell that the report
names, and fails on an SRAM input over the PDK's 200 or any gate over the 220
that the notes let stand. It prints the eight worst sites of each GDS.
``make signoff`` runs it once the chip ECO is built. On release 1.1's GDS it
fails on four SRAM inputs of the lane (245.5, 228.6, 214.1 and 203.8), at the
lane and inside each lane of the chip, and on one of the lane ECO's (216.0).

TopMetal2 beside a wide line
----------------------------

The PDK's design rules ask for 5.0 um between TopMetal2 lines where at least
one is wider than 5.0 um and they run side by side for more than 50.0 um
(rule TM2.bR). The PDK's deck derives the wide lines from TopMetal2 itself and
measures the separation with KLayout's default shielding, under which each
wide line shields the gap in front of its own copy: on two 8 um lines 3 um
apart over 200 um it reports nothing. ``scripts/topmetal2_wide_space.drc``
measures the same separation with shielding off, with the rule's three figures
read from the PDK's rule table, and prints each pair's centre (a gap between
two wide lines is counted once from each side) and the number of TopMetal2
shapes and wide lines that it read. A chip GDS must hold at least one wide
line, its core ring and stripes being such lines, so that a layer read
wrongly can't pass as clean; a lane draws no TopMetal2 and is not held to
one. ``make
signoff-topmetal2-space`` runs it on the four final GDS, one KLayout session
each, side by side, and fails on any pair, or where a file, the top cell or
the rule table is missing. It takes a few seconds for a chip. ``make signoff``
runs it once the chip ECO is built.
Its bad case (``tests/cases/topmetal2_close_rings.py``, written at run time)
holds the core ring's two 8 um sides 3 um apart over 400 um beside three pairs
that the rule lets stand; the check fails on that one pair alone.

Reset simulation
----------------

Icarus simulates the final netlists with the PDK's cell, SRAM and I/O models.
The cell models are copied at run time under ``build/`` with a delay of
0.1 ns on every flop and latch output, because the PDK's zero-delay models
let a flop behind a clock buffer take its neighbour's new value in the same
time step. Flops and SRAM words start unknown, as the models leave them.
``rst_n`` is held low for 250 ns (interface, section Reset) with
``core_clk``, ``sample_clk`` and ``host_clk`` running and every input idle,
and is then released. Each output is sampled every nanosecond for 2 us.

.. list-table::
   :header-rows: 1

   * - Level
     - Outputs that must be known
   * - chip
     - ``host_tx_frame``, ``host_tx_data``, ``epoch_strobe``, ``scan_out``
   * - lane
     - ``smp_req_valid``, ``cfg_ready``, ``est_evt_valid``, ``est_rd_ready``,
       ``est_rd_data_valid``, ``stat_busy``, ``stat_overrun``,
       ``stat_cfg_drop``

Icarus 13 reports ``$isunknown`` as true for a concatenation of known nets, so
the benches test the reduction XOR of the outputs against X instead.

Scan flush
----------

``scripts/scan_chains.tcl`` traces each chain in the layout from
``scan_in[k]`` to ``scan_out[k]`` through scan inputs, buffers, delay cells,
inverters, lockup latches and pads, and counts the scan flops. At the top, a
lane on the chain adds the length traced in the lane's layout. The trace fails
where a chain stops, branches or loops. The bench then holds ``test_mode``,
``scan_en`` and ``rst_n`` at 1, shifts a pseudo-random stream into every chain
at 25 MHz for the chain length plus 256 cycles, and compares the last 256 bits
at each ``scan_out`` with what went in, inverted where the trace found an odd
number of inverters.

Utilization
-----------

The script reads the synthesized and the final database of each level. It
counts standard cells without fill and decap cells by their outline, SRAMs by
their outline, and each lane instance by the cells and SRAMs of the lane
rather than by its outline. ABC's buffers, which the floorplan removes, count
as synthesized, since the outline was fixed on that count (specification,
section RTL freeze). It reports the chip's figure over the chip core
and the lane's over the lane core, both as synthesized and as laid out.

The starting utilization fixes the outline at RTL freeze (specification,
section Floorplan). The outline is built from the lane outlines, the spine,
the band and the margins, rounded to whole sites and rows, so it can come out
slightly larger than 52% of the synthesized area requires, but never smaller.
Rounding changes the core by far less than one point, so the check fails when
the synthesized cells and SRAMs fill more than 52% or less than 51% of the
chip core. The laid-out figures include the clock tree and repair, and have
no limit.

Electromigration
----------------

OpenROAD's ``analyze_power_grid -enable_em`` gives the current in every
segment and via of VDD and VSS. Each instance draws the power that the
sign-off run computed for it in the workload (``power/instances.tsv``), which
the specification's section Power grid asks for, at the 1.20 V of the typical
corner at which that run computes it. With ``LANE_POWER_TABLE`` and
``TOP_POWER_TABLE`` set empty, the power of the SDC's activity at the fast
corner is used instead, at 1.32 V. Pads draw nothing in both cases, since
their current is not on the core grid. The lane is fed over the whole of its
TopMetal1 supply pins and the top at its bond pads, and each lane instance at
the top draws the power of the lane's own run.

PSM adds the timer's own power of each instance to the power that it is
given, so the script gives each instance its power less the timer's. PSM
also takes its resistances from ``set_layer_rc``, which the flow sets per
micron for timing, so the script sets the resistances of the PDK's
technology LEF again before the analysis (Metal1 0.135 ohm a square, each cut
of Via1 to Via4 20 ohm). The current that enters at the sources, through the
lane's TopVia1 cuts or the top's supply pads, must equal the power over the
supply within 2%, or the check fails.

Each segment is held to ``DCCURRENTDENSITY`` of the PDK's technology LEF
(in mA per um of width, or per cut). A wire segment whose current is under
half the limit of the narrowest shape of the net on its layer passes, and any
other is held to the width of the shape that it lies on. A via is held in the
same way to the fewest cuts among the net's vias between its two layers, and
then to the cuts of the via at its place. The worst figure printed is
therefore exact wherever it is above 50%. PSM joins each cell to its rail by
a short Metal1 segment that no shape covers, and such a segment is held to the
rail's width, since the same current runs in the rail beside it. Any other
segment on which no shape of the net lies fails. PSM draws a macro's current at a
single node of its pins, so segments on an SRAM's own Metal4 pins are left
out, and at the top everything below TopMetal2 inside each lane and 20 um
around it. The lane's own run judges the lane's grid, and the count of
segments left out is printed.

The PDK's I/O documentation gives no current rating for the supply pads. Each
supply pad is held to what its pin towards the bond pad carries by the same
limits: 70 um on Metal2 to Metal5 (2 mA/um) and on TopMetal1 and TopMetal2
(15 and 16 mA/um), 2,730 mA in all. A pad's current is the sum over the
segments that cross its outer edge. A pad that does not carry the net, and
yet passes current, fails.

Routing layers
--------------

Signal and clock nets are routed on Metal1 to TopMetal1, the top signal layer
of the specification's limits, and TopMetal2 is left to the supply grid. The
PDK's I/O cells draw their ``pad`` pin on Metal2 to TopMetal2, and the bond
pad (``bondpad_70x70``) and the chip's port on it are TopMetal2 squares of
70 um. The sign-off command's routing check counts these pins as layers that
the net uses. On top 13 it reports each of the 42 signal and clock pad nets on
TopMetal2 at the centre of its bond pad, while the same run gives no TopMetal2
wire length.

``scripts/routing_layers.tcl`` reads a final database in OpenROAD and decodes
the routing of every net that is not a supply net: each segment, via and
patch of its regular wiring (``odb::dbWireDecoder``) and each box of its
special wiring. A via counts at its upper layer. Pins of cells, macros, pads
and ports are not read. The script fails on any segment or via above
``ROUTING_TOP_LAYER`` (TopMetal1, set in ``flow/signoff.mk``), printing the
first 20 with their net and place, and it fails on a database without any
routed segment. The target runs it on the lane's and the chip's final
databases, about 40 seconds in all.

On the chip's first sign-off run (top 13) with lane 5, both levels pass:

.. list-table::
   :header-rows: 1

   * - Level
     - Nets read
     - Segments
     - Vias
     - Highest layer
   * - chip (top 13)
     - 40,802
     - 334,489
     - 289,427
     - TopMetal1
   * - lane (lane 5, ECO database)
     - 24,073
     - 178,219
     - 154,086
     - TopMetal1

The chip's count includes the 42 pad nets, which carry no wire of their own.
The bad case fails with ``routing_layers FAIL anticosti above TopMetal1: 1
segments and vias on 1 nets (_00000_)``.

What was run
------------

No level has a routed database yet, so every script was proved on copies of
the placed databases under ``build/proof``, the lane's second and the top's fifth
placement in the runs table. A clock tree was built on each copy with
``clock_tree_synthesis`` and no timing repair, and netlists and
placement-estimated parasitics were written from them. One chain was stitched
through all the lane's scan flops, and four chains through the top's flops,
the lanes and a lockup latch at each lane exit (``tests/cases/scan_flush_stitch.tcl``
and ``scan_flush_stitch_chip.tcl``). The top's tree stopped in detailed placement
(DPL-0036), so its database is the unlegalized one of that step. The figures
below describe these trial inputs, not the design.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Result on the trial inputs
     - Bad case
   * - insertion delay and skew
     - fails, as an unbalanced tree without repair must: insertion 4.313 ns
       (slow) and 2.506 ns (fast), skew 2.514 and 1.422 ns, lane spread
       0.341 to 0.360 ns (slow), top spread 2.174 ns (slow), worst tree slew
       1.047 ns over 21,432 tree pins (22,546 in ``shift``)
     - fails for all three reasons
   * - flat timing
     - fails: setup -3.637 ns (``func`` slow), hold -0.734 ns (slow) and
       -0.517 ns (fast) in both modes, ``shift`` setup +1.808 ns
     - fails for all three reasons
   * - reset simulation
     - passes at the chip and the lane, on the synthesized netlists, on the
       trial netlists with scan flops and clock trees, and with the lane
       netlist that an early sign-off run exported
     - fails at both levels
   * - scan flush
     - passes: a lane chain of 2,481 flops (1.2 minutes), and four chip
       chains of 3,728 (1,247 top flops and a lane each, 16 minutes); a
       length one short returns 134 of 256 bits wrong
     - fails for both faults
   * - utilization
     - fails: 49.0% of the chip core as synthesized (lane 46.9% of its own
       core), 58.8% with the trial tree (lane 56.2%), since the outline is
       not yet frozen
     - fails at 60.1%
   * - electromigration
     - passes: lane worst 23.9% of its limit (0.105 mA on a Metal1 rail, at
       39.3 mW), top worst 77.0% (0.339 mA on a Metal1 rail where it meets
       the core ring, at 244 mW with the lanes), 225 mA through each of VDD
       and VSS, worst pads 72.5 mA (VDD)
       and 68.6 mA (VSS) of 2,730 mA, all with the power of the SDC's
       activity. A table of 2 uW for every lane cell gave 53.2 mW and a worst
       of 33.4%, which proves the path from the power table.
     - fails on 4,380 VDD and 4,605 VSS segments at 1.88 W, worst 5.27 mA
       on a 0.44 um Metal1 rail

``make signoff-own`` on the trial inputs took 12 minutes and failed, as it
must, on insertion delay and skew, flat timing, utilization and the scan flush,
whose trace stops at once on the unstitched lane (``chain from scan_in has 0
ways on from net scan_in after 0 flops``). The reset simulation and
electromigration passed. ``make signoff-cases`` took 5 minutes and saw every
bad case fail for every listed reason.

Not yet proved: every check on the routed databases and on the sign-off
runs' netlists and parasitics, and the chip flush on chains that the flow
stitches. The scripts assume the sign-off runs' file names given in
``flow/signoff.mk``.

The ECO pair's targets were first run on the databases and sign-off outputs
of the full run at c371667, which were linked into a separate build folder
and read without being rebuilt. The frozen pair's checks were run in the same
way after the targets were added, and gave that run's figures exactly. ``make
signoff-cases`` was run on the same inputs before and after the change. The
electromigration case now loads the lane's final database from the flow
variant that holds it, and fails for its listed reason, where before it
stopped on a missing file. The scan flush case failed both times without
showing its listed reason, because on these databases the flop with its scan
enable tied low returns unknown bits rather than wrong ones. The check itself
failed on that input (256 of 256 bits unknown), so the listed reason now
takes either wrong or unknown bits.
