Anticosti-MCB integration
=========================

Anticosti-MCB is handed off at two levels. The lane ``corr_lane`` is a hard
block that the chip ``anticosti`` places four times, and the chip is the
padded die of 3062 x 2790 um. Each level is delivered as a set of views made
from its final routed database, together with its timing and IR-drop reports.
``make handoff`` writes the views of every level under
``build/handoff/<level>/``, and ``make handoff-reports`` adds the reports and
a summary of them. Neither target runs the flow. Both read the flow's final
results and the outputs of the level's sign-off run, and they stop and name
every input that is missing. They also stop when a level's database, GDS or
block views are not the files that its sign-off configuration reads
(``signoff/<name>.toml``, where ``HANDOFF_CONFIG_<level>`` gives the name and
defaults to the level's), so the views and reports always describe the
databases that sign off.

``make signoff`` runs both targets as its last step (``signoff-handoff``),
from an emptied ``build/handoff``, once the four sign-off runs and the own
checks have ended. The step runs one session of three threads at a time,
since a chip session takes several GB, and a failure is listed in
``build/signoff/failed.txt`` as for the other steps.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made from
   * - ``<level>.gds``
     - layout with the level's own fill (the chip's also with its seal ring)
     - the lane's filled GDS and the chip's finished GDS (document GDS
       finishing)
   * - ``<level>.lef``
     - abstract with pins and blockages
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing model at 1.08 V and 125 C, 1.20 V and 25 C, 1.32 V and -40 C
     - the lane's measured in its own timer, one corner to a session; the
       chip's by ``write_timing_model``
   * - ``<level>.v``
     - netlist without physical-only cells
     - the flow's final netlist
   * - ``<level>_slow.spef``, ``<level>_fast.spef``
     - parasitics of the level's own nets at each corner
     - the sign-off run's extraction of each corner
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode as the timer reads them
     - ``write_sdc`` after the level's own SDC is read in that mode
   * - ``sources.txt``
     - every input file with its SHA-256 checksum
     - the inputs when the views were made

The Liberty views are written from the routed level, timed on its own clock
tree with its extracted wires, so each arc includes the level's clock
insertion delay, which the parent must balance. Every corner is written in a
session of its own, because a session with several corners gives the fast view
the slow corner's clock-to-output delays, and on the sign-off run's
parasitics of that corner. They are written with both test inputs free, in
the mode that the flow times, so one view serves both modes. The lane's views
are the ones that the chip's flow read, copied unchanged.

The lane's views are measured so that the chip reads every lane pin as the
flat lane does (``flow/lib/write_views.tcl``, ``flow/lib/lane_view_tables.py``):

* Output arcs are indexed by the clock slew at ``core_clk`` (0.05 to 0.5 ns)
  and by the load at the pin. Each is measured at the pin with the lane's own
  wire to it and the load put into a copy of the extraction at the pin's
  node, so the pin itself adds no capacitance. ``write_timing_model`` instead
  gives that wire as the pin's capacitance, which the parent lumps at the
  driver. The arcs carry no uncertainty and no derate, since the chip applies
  its own to the instance. Every output is driven by an ``sg13g2_buf_8``
  placed by the lane ECO stage within about 35 um of its pin, so that the
  arc is one cell's with a short stub of lane wire: the chip's timer
  degrades a pin's slew over its own wire only, and a lane wire of 300 um
  before the pin had made the far end's slew up to 0.1 ns sharper than flat
  timing gives.
  That stub still holds 40 to 94 ohm (two to four cuts), which the view
  cannot hold either, since it meets the whole of the parent's wire in flat
  timing and only the load that the parent's wire shields in the view. A
  parent therefore keeps the wire at each lane output short: the chip's
  placement puts an ``sg13g2_buf_8`` beside every lane output pin whose
  loads lie more than 100 um away (339 pins), and the views then agree
  with flat timing within 3.3 ps at every output (release run 9).
* Setup and hold checks of the inputs are tables indexed by the clock slew
  and by the slew at the input (0.05 to 2.6 ns), and they are measured with
  the lane's 5% derates in place, because the chip derates the lane's arcs
  but not a check value, which holds the lane's own data path and capture
  clock. ``rst_n`` has recovery and removal checks instead, from its paths to
  the asynchronous reset pins.
* The clock port has no driver, which ``write_timing_model`` would add to
  every arc. The clock tree arcs that give the insertion delay are scalars at
  0.05 ns of clock slew, because before the tree is built the parent reads
  them at the slew of its unbuffered clock net.

The chip's views are plain ``write_timing_model`` models from the same
script.

The parasitics are those that the sign-off run extracted for each corner,
and they differ between corners. The flow's own final extraction, with
``extract_parasitics`` and the platform's RC rules, has a single process
corner. The Liberty views are written on it, as the flow writes the lane's.
The SPEF files and the timing reports are the sign-off run's parasitics of
each corner, on which setup slack at the slow corner is smaller, and the
hand-off stops when a corner's parasitics (``HANDOFF_SPEF_<level>_<corner>``)
are not an output of the level's own sign-off run.
The chip's parasitics stop at the lane pins. The lane's internal wires are in
the lane's own file. A flat analysis must join the two at each lane pin, as
``scripts/flat_spef.py`` does (document Anticosti-MCB sign-off scripts,
section Running the checks), since OpenSTA keeps one side of such a net when
the lane's file is read under the path of each lane instance.

The SDC views are written on the slow corner's parasitics after the level's
own SDC has been read with the clock tree built. The lane's port budgets are
set against the register nearest to the lane's mean clock arrival (below),
which the written SDC names as the reference pin of each port delay.

Clocks and modes
----------------

The clocks are those of the Anticosti-MCB specification, section Clocks,
resets and modes. The lane has one clock, ``core_clk``, at 7.299 ns in
functional mode and 40.0 ns in shift mode, and every lane port is synchronous
to it. The chip adds ``sample_clk`` (61.09 ns) and ``host_clk`` (40.0 ns),
which the test clock muxes replace with ``core_clk`` in shift mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Timed clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` at 137 MHz, ``sample_clk`` and ``host_clk``, mutually
       asynchronous
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at 25 MHz on every flop of both levels

Each SDC takes its mode from ``SIGNOFF_MODE``. Without it, the SDC gives the
flow's own mode, which times the functional clocks with ``scan_en`` free. Setup
uncertainty is 3% of each period, hold uncertainty 0.05 ns, and both levels
derate cell and wire delays by 5% early and late. Before the clock tree is
built, the flow adds 0.4 ns of setup uncertainty to ``core_clk``, and the
views and reports are made without it.

The lane's own insertion delay, from its ``core_clk`` pin to its registers,
is budgeted at 1.2 ns (specification, section Clock tree). The chip's clock
tree counts it as a setting, ``LANE_CLOCK_LATENCY`` in the chip's flow
configuration, when it balances its own registers and SRAMs against the lane
registers. The insertion of the handed-off lane is the ``clock_latency`` line
of its timing reports, and when it differs from the setting, the setting must
be changed before the chip's clock tree is built again.

Port timing budgets
-------------------

The chip's pin budgets are given in Anticosti-MCB interface, section Port
timing, and the specification, section Timing budgets, derives the time that
each leaves inside the chip. The chip's SDC counts each budget from the clock
edge at the clock pin, so the clock's arrival at the port registers is part of
every port path. Every input is driven by an ``sg13g2_IOPadOut16mA`` of the
board, and every output drives 10 pF. The asynchronous pins are bounded alone:
``time_mark`` and ``rst_n`` reach their first flops within 10 ns, and
``epoch_strobe`` reaches its pin within 20 ns.

The lane's budgets leave about a third of the period to the chip on each side,
since the chip's registers stand up to about 1 mm from the lane pins in the
spine. They count from the clock arrival at the lane register nearest to the
lane's mean arrival, so the chip's paths to and from the lane pins are timed
against the lane's own insertion.

.. list-table::
   :header-rows: 1

   * - Lane ports
     - Direction
     - Delay outside the lane (min, max)
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``
     - in
     - 0.2 ns, 2.5 ns
   * - ``smp_take_*``, ``smp_rsp_*``
     - in
     - 0.2 ns, 2.5 ns
   * - ``cfg_valid``, ``cfg_chan``, ``cfg_kind``, ``cfg_data``, ``cfg_floor``
     - in
     - 0.2 ns, 2.5 ns
   * - ``est_evt_ready``, ``est_rd_valid``, ``est_rd_addr``
     - in
     - 0.2 ns, 2.5 ns
   * - ``blk_*``
     - in
     - 0.2 ns, 2.5 ns
   * - ``smp_req_*``, ``cfg_ready``, ``est_evt_*``, ``est_rd_ready``,
       ``est_rd_data_valid``, ``est_rd_data``, ``stat_*``, ``scan_out``
     - out
     - 0.0 ns, 2.5 ns

Lane inputs are driven by an ``sg13g2_buf_4``. The lane is placed four times,
mirrored, so each output is sized for its longest top-level wire: 0.3 pF on
``est_*`` and ``smp_req_*``, 0.06 pF on ``stat_*`` and 0.01 pF on
``cfg_ready`` and ``scan_out``. Release run 3 read up to 0.29 pF on the
estimator and sample wheel nets at the slow corner, where the lane had been
built for 5 fF and a lane ``sg13g2_buf_1`` drove 0.3 pF with 1.9 ns of slew.
The 382 signal pins are on Metal3, 0.84 um apart, 396 to 736 um up the lane's
east edge in groups from the north end: sample port, clock and reset,
estimator, configuration, epoch timer, status and scan. The chip places the
lanes as listed in Anticosti-MCB pad ring, section Die and core, keeps its
cells 4 um from them, and routes no signal over them. The abstract blocks
Metal1 to TopMetal1 over the whole lane apart from a strip 4.8 um wide along
its west edge, and it holds nothing on TopMetal2.

Supplies and power grid
-----------------------

The lane has two supply pins, ``VDD`` and ``VSS``, each made of full-height
TopMetal1 stripes 2.2 um wide at a 50.4 um pitch, the two nets alternating
25.2 um apart. Inside the lane the stripes meet the Metal1 rails of every
row, and Metal5 straps 2 um wide at an 8 um pitch join the SRAMs' Metal4
supply pins to them. The lane draws nothing on TopMetal2, and its fill stays
below TopMetal2 and 5 um inside its edge.

.. list-table::
   :header-rows: 1

   * - Part of the chip grid
     - Layer
     - Width, pitch (um)
     - Connects to
   * - core ring, two rings 5 um apart (the kit's rule TM2.bR), 4 um off the core
     - TopMetal1 and TopMetal2
     - 8.0
     - core-side ``vdd`` and ``vss`` pins of the 10 VDD and 10 VSS pads
   * - horizontal stripes over the whole core, lanes included, from 28 um
     - TopMetal2
     - 8.0, 75.6
     - the ring, the chip's TopMetal1 stripes and every lane's TopMetal1
       supply pins where they cross
   * - vertical stripes in the spine, the band and the margins, from 10 um
     - TopMetal1
     - 4.0, 50.4
     - the Metal1 rails of the chip's rows
   * - straps over the band's SRAMs
     - Metal5
     - 4.0, 20.0
     - the SRAMs' Metal4 supply pins and the TopMetal1 stripes

The I/O supplies ``iovdd`` and ``iovss`` run through the pad ring by
abutment and do not reach the core. The four lanes are fed only through the
chip's TopMetal2 stripes, so a lane placed elsewhere must keep its TopMetal1
stripes under them.

IR drop
-------

The static IR-drop limit of 3% per rail is shared between the levels
(specification, section Power grid), because the drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Path
     - Report
   * - ``corr_lane``
     - 1.0%
     - from the lane's TopMetal1 supply pins to its cells
     - ``build/handoff/corr_lane/reports/ir_<corner>.rpt``
   * - ``anticosti``
     - 2.0%
     - from the supply pads to the lane pins and the chip's own cells
     - ``build/handoff/anticosti/reports/ir_<corner>.rpt``

Each report gives the worst drop of ``VDD`` and ``VSS`` at one corner (slow or
fast) from ``analyze_power_grid``, with the cell power of the workload at that
corner. The activity is the one that the level's sign-off run annotated for
its power check (``activity/activity.tcl`` in its output folder), and it is
read as that check reads it. Only the ports' drivers and loads come from the
SDC (``power/ports.sdc``), because a clock of the SDC would run at its full
rate where the workload gates or stops it. A report is not written when fewer
than 95% of the pins receive an activity, which means that the names of the
workload do not fit the database. The layers have the PDK's resistances, since
the database holds the per-micron values that the flow sets for timing. Pads
draw nothing, because their current does not flow in the core grid.

Each net is fed at its block pins, which PSM takes as its sources whatever
source type it is given, and a net without block pins stops the report. The
lane is therefore fed over the whole of its TopMetal1 supply pins, although
the chip feeds them only where its TopMetal2 stripes cross them, 75.6 um
apart, so the lane's figure leaves out the drop along its stripes between the
crossings. The chip is fed at its supply pads, and each lane instance draws
the power that the lane's own report gives at the same corner, since its
abstract carries none. Note that the analysis draws the whole current of a
lane at one node of its supply pins, so the chip's drop near each lane is
pessimistic. The sign-off run judges the drop of each level at the typical
corner with its own feed, and the hand-off reports do not replace that check.
Each report also names the place of the worst drop, and the voltage of every
cell terminal is written beside it (``ir_<corner>_VDD.csv`` and
``ir_<corner>_VSS.csv``).

Hand-off summary
----------------

``make handoff-reports`` ends by writing ``build/handoff/handoff_summary.rst``.
It names the commit of the checkout, and for every level the database, the
sign-off configuration with the verdict, power and IR drop of its run, and
each input with its SHA-256 checksum. It then gives the timing and IR-drop
figures of every report, each drop with its limit, and lists every drop over
its limit. The summary fails, and lists the cause, when a report is missing
or incomplete, when a report was written at another commit, when a level's
reports name more than one database, or when a level has no sign-off run. A
release run copies the summary to the run record Hand-off summary.

Timing reports
--------------

``build/handoff/<level>/reports/timing_<mode>_<corner>.rpt`` holds, for one
mode and one corner (slow or fast), the worst setup and hold slack with their
total negative slack and failing endpoints, the slew and capacitance
violations, the ten worst paths of each clock group for setup and hold, and
the worst paths from the inputs and to the outputs. Each level is timed alone
on its own parasitics, and the chip with the lanes' Liberty views. Flat timing
of both levels together is a sign-off script (document Anticosti-MCB sign-off
scripts) and is not repeated here.

Open points
-----------

* Whether each level meets its timing, insertion delay, skew and IR-drop
  limits is read from the summary that the hand-off step of ``make signoff``
  writes (``build/handoff/handoff_summary.rst``, section Hand-off summary),
  which holds only the figures of that run's own databases and reports. The
  lane's insertion delay there must be compared with ``LANE_CLOCK_LATENCY``,
  as the section Clocks and modes describes.
* The late change of the lane is made as a layout ECO that keeps the lane's
  outline, pins and macro places (specification, section Late change
  provisions). The ECO lane and the chip on its views are handed off as two
  further levels, ``corr_lane_eco`` and ``anticosti_eco``
  (``HANDOFF_EXTRA_LEVELS``, each with its own ``HANDOFF_*_<level>`` inputs).
  The chip's ECO stage stops when the ECO lane's LEF differs from the frozen
  lane's, and the ECO lane's Liberty views are the ones that the chip's ECO
  stage read (document Anticosti-MCB late change, section Chip).
* The typical corner is delivered as Liberty but is not timed, and no timing
  includes crosstalk.
* The IR-drop reports are at the slow and fast corners, while the sign-off
  run computes the workload's power and drop at the typical corner only.
* Electromigration is checked by its own sign-off script and is not part of
  the hand-off.
