Anticosti-MCB release notes
===========================

Release 1.3
-----------

The RTL of both levels is frozen again at 99e9562, with nine repairs that a
host can see, and the chip's core ring keeps the PDK's rule TM2.bR. Release
run 17, one ``make signoff`` in a clone of commit 3522398 with an empty
build folder, ran ``signoff run --record`` on all four configurations, the
own checks of both pairs and the hand-off of the four levels, with the
verdicts below, and ended with exit status 0
(runs/anticosti_release_1_3.rst, section Run 17). The databases of release
1.2 do not match this RTL, and its figures stand only for the RTL of
c5a1a81.

Repairs
~~~~~~~

- A ``time_mark`` level that is high when the sample domain leaves reset, or
  when sample counting starts, is no longer stamped (it gave ``TIME_MARK`` 0
  or 0xFFFFFFFF). The next rise is stamped as before.
- The measurement queue lets status and history replies enter only while at
  most one of its eight entries is taken, and fit results and the lanes'
  events only while at most two are. Marks 8 samples apart behind longer
  packets are no longer lost, and the lost-mark bit is set only by marks
  closer than 8 samples. At one mark every 8 samples the marks take 90% of
  the host link. A host that keeps three or four requests outstanding no
  longer holds the lanes' events out of the queue, which had set every lane's
  overrun bit and left the polled epochs partial with no ``FIT``.
- A ``FIT`` reports the epoch of the request that it answers also when lanes
  deliver an epoch end out of epoch order. The estimator keeps each pending
  request's whole epoch (it had reported that epoch minus four).
- A restart that arrives during a channel's block (a ``CODE_SEL``, a band
  change, a lane-owned write) now empties the history only from the
  channel's next block, so the epoch in flight is smoothed as usual and the
  first good epoch after the restart fills all three slots.
- A disable abandons the channel's block only before its dump begins. Once
  the dump has begun the block completes whole, with its ``PROMPT``, history
  update and the save of all lane-owned words, and a lane-owned write for
  that channel waits for the save. A disable can no longer leave a
  half-written history or context, or stop the lane until reset.
- A lane held at a dump by a full queue until the writer refills its block's
  words reports the channels that end their correlation after that as
  partial, instead of reporting sums of reused sample words as good.
- The first block that a lane runs in an epoch writes its sums, so an epoch
  whose first block an overrun skipped no longer starts from the previous
  epoch's sums.
- ``cfg_ready`` is low only while a write waits for ``u_acc``. ``CHAN_CTRL`` is
  taken at once.

Changes
~~~~~~~

The interface, Time marks, now states the outcome for a mark that rises in
the sample period before the edge that captures sample 0: it is stamped 0
when that edge is the fourth after ``rst_n`` rises, and ignored when it is
the third.

The late change's patch, its ECO fault patches and its layout ECO follow the
new frozen sources. The layout ECO's cone script no longer takes a net that
lies after a place of the new logic as a leaf of the copied logic, and its
first repair keeps a setup margin of 0.2 ns, below the new lane's slack. The
chip's sign-off ECO stage gives a register whose clock pin is over 140 ps, on
a net with no buffer that has room and a driver at its largest size, a clock
buffer of its own, and swaps an input pin that the extraction leaves apart
from its net's driver with an equivalent input of the same cell, so that
both nets are routed again. The hand-off of all four levels is the last step of
``make signoff``, on the databases that sign off and the workload activity of
their sign-off runs. The own utilization check holds the late change's
pair to the frozen synthesis's window of 51 to 52% and to the frozen die and
core, and reports the patched lane's starting figure without a limit, since
the late change comes after RTL freeze; the chip ECO's goal is 3% of the
frozen chip's 44,340 cells (1,330). Run 12 laid out the RTL of e8ef5e3 as a
trial, and run 13 the RTL of 99e9562, whose chip failed sign-off on one net
split in the extraction (runs/anticosti_release_1_3.rst); runs 14 and 16
swapped that pin, and run 14 failed the late change pair's utilization
check as it then stood.

The core ring's two rings stand 5 um apart, in place of 3 um. The PDK's
rule TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a
parallel run of more than 50 um, and the rings' 8 um TopMetal2 sides, as
long as the core, broke it along the south and north edges in every
earlier release. The PDK's deck, which the sign-off command runs, does not
report that rule's pairs, so an own check measures it with shielding off
on the four final GDS (``make signoff-topmetal2-space``) and finds no pair
on release run 17's; it came after the run's commit and was run by hand
on the run's GDS. The chip's layout changes from its supply grid on: setup
+0.059 ns in place of run 16's +0.092 ns, physical skew 0.261 ns in place
of 0.368 ns.

Sign-off verdicts of release run 17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``corr_lane``, frozen
     - lane 26
     - SIGNOFF PASS, 27 checks; ``signoff run --release`` passes (28 checks)
   * - ``corr_lane``, late change ECO
     - late 25
     - SIGNOFF PASS, 30 checks; ``signoff run --release`` passes (31 checks);
       54 of 722 standard cells moved
   * - ``anticosti``, frozen
     - top 38
     - SIGNOFF OPEN, 28 checks passed; the routing check's tool row open
   * - ``anticosti``, late change ECO
     - chip late 15
     - SIGNOFF OPEN, 29 checks passed (frozen, levels and goals among them);
       the same tool row open; no cell moved (at most 1,330)

Every own check of both pairs passes: clock tree (insertion 2.853 ns, skew
0.450 ns and physical skew 0.261 ns at the slow corner), flat timing, lane
views, utilization (52.0% at the start, and the late change's pair on the
frozen synthesis and outline), electromigration, scan flush, reset
simulation and routing layers. The strict antenna deck finds one chip gate
at 202.1, under its 220, and nothing on the lanes; the TopMetal2 spacing
check finds no pair at any level. The bench reads 461.4 M channel-samples/s against the
393 M needed, and a longest lane round of 3,649 core cycles in the workload,
also with three and four ``STATUS_REQ`` outstanding.

Against release 1.2 (release run 11):

=========================  ======================  ======================
Figure                     Release 1.2             Release 1.3
=========================  ======================  ======================
lane setup                 +0.351 ns               +0.251 ns
lane hold                  +0.093 ns               +0.117 ns
lane ECO setup             +0.095 ns               +0.082 ns
chip setup, func slow      +0.278 ns               +0.059 ns
chip hold, worst           +0.070 ns               +0.071 ns
clock slew, typical        111.2 ps                118.2 ps
port skew                  0.699 ns                0.761 ns
clock insertion, slow      2.831 ns                2.853 ns
clock skew, slow           0.421 ns                0.450 ns
physical skew, slow        0.232 ns                0.261 ns
chip power, workload       101.2 mW                107.1 mW
strict antenna deck        no item                 one gate at 202.1
=========================  ======================  ======================

Open items
~~~~~~~~~~

- The command's routing check counts the pad cells' TopMetal2 pins as
  routing (tool rows at both chip configurations, tried again in run 17);
  the own routing-layer check finds no wire above TopMetal1.
- The chip's setup (+0.059 ns) is reached by the sign-off ECO stage's useful
  skew on registers of the estimator's multiplier; the physical skew over
  every sink, 0.261 ns, is within the clock budget's 0.35 ns, and the skew,
  0.450 ns, inside the specification's 0.6 ns.
- Every figure in the table above that is worse than release 1.2's comes
  from the repaired RTL's layout (the estimator's request store adds 384
  flops) and, for the chip, from the core ring's new spacing; none was
  worked on after run 13.
- The sign-off command's DRC row can't show rule TM2.bR (the PDK's deck
  reports no pair under its default shielding); the own TopMetal2 spacing
  check stands in, and on release run 17 it was run by hand on the run's
  GDS.

Release 1.2
-----------

Release 1.2 makes the lane's timing views agree with the flat lanes, clears
the lane's SRAM antennas, and brings the documents and configurations into
line with the checks. Its figures come from release run 11: one ``make
signoff`` in a clone of commit 6c1953a with an empty build folder, without a
stop, which ran ``signoff run --record`` on all four configurations and the
own checks of both pairs (runs/anticosti_release_1_2.rst). The RTL is still
frozen at c5a1a81.

Changes
~~~~~~~

- Lane views: output arcs measured at the pin with the lane's own wire and
  tables over clock slew and load; input checks as tables over clock and
  input slew, with the lane's derates; recovery and removal on ``rst_n``;
  clock tree arcs as scalars. The flat checks read both levels' parasitics
  joined at the lane pins. New own check ``make signoff-lane-views``.
- The lane ECO stage puts an ``sg13g2_buf_8`` at each output pin, times each
  corner on a copy of its extraction scaled as sign-off scales it, and keeps
  placement estimates under the SPEF for the nets that its repairs change.
- The lane's outputs are loaded for their longest top-level wire.
- SRAM input diodes in the lane, the clock pin's at the tree and the others
  after the lane ECO's hold repair; the chip's tree stage moves a hold buffer
  that lands in the blocked core margin to its register's input.
- The late change's repairs let the neighbours of a resized cell move in
  legalization; its frozen list and goal come from the ECO's own lists
  (``scripts/frozen_except.py``).
- The chip's placement puts an ``sg13g2_buf_8`` beside each lane output pin
  whose loads lie over 100 um away (339 pins), so that the lane's own wire
  between its output buffer and its pin sees only a short wire, as the views
  assume; the buffers' supplies are connected before they are made
  dont_touch.
- The chip's sign-off ECO stage buffers a logic driver at 0.7 ns of slew or
  more on a path under its margin (now 0.25 ns), moves a register that the
  tree hangs on an inner net, clocked before every register on a leaf net,
  to a leaf, and puts delay cells for hold on SRAM inputs as well. In func
  mode it gives an early register whose tree net has no buffer with room a
  buffer of its own, and sizes balance chain buffers on the latest sinks'
  paths from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` ahead of its setup sizing.
- The strict antenna deck of the sign-off tool's closing notes runs on the
  four GDS in ``make signoff``.
- Starting utilization is defined by every synthesized cell; the four
  surviving mutants are proved by ``make proofs`` and ``make eco-proofs``;
  the reset run starts from random values; the clock budgets are derived
  again from what is built.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``corr_lane``, frozen
     - lane 20
     - SIGNOFF PASS, 27 checks; ``signoff run --release`` passes (28 checks)
   * - ``corr_lane``, late change ECO
     - late 19
     - SIGNOFF PASS, 30 checks; ``signoff run --release`` passes (31 checks);
       61 of 727 standard cells moved
   * - ``anticosti``, frozen
     - top 33
     - SIGNOFF OPEN, 28 checks passed; the routing check's tool row open
   * - ``anticosti``, late change ECO
     - chip late 10
     - SIGNOFF OPEN, 29 checks passed (frozen, levels and goals among them);
       the same tool row open; no cell moved (at most 1,269)

Against release 1.1 (release run 3):

=========================  ======================  ======================
Figure                     Release 1.1             Release 1.2
=========================  ======================  ======================
lane setup                 +0.244 ns               +0.351 ns
lane hold                  +0.081 ns               +0.093 ns
lane ECO setup             +0.204 ns               +0.095 ns
chip setup, func slow      +0.220 ns               +0.278 ns
chip hold, worst           +0.060 ns               +0.070 ns
clock slew, typical        94.5 ps                 111.2 ps
port skew                  0.977 ns                0.699 ns
clock insertion, slow      2.839 ns                2.831 ns
clock skew, slow           0.511 ns                0.421 ns
strict antenna deck        4 SRAM inputs over 200  no item
lane view pins over 20 ps  672 slow, 382 fast      none (kindest 3.6 ps)
=========================  ======================  ======================

Open items
~~~~~~~~~~

- The command's routing check counts the pad cells' TopMetal2 pins as
  routing (tool rows at both chip configurations, tried again in release
  run 11); the own routing-layer check finds no wire above TopMetal1.
- The late change's lane keeps +0.095 ns of setup, less than release 1.1's
  +0.204 ns, and the chip's clock slew is 111.2 ps against 94.5 ps, within
  the 150 ps limit, on the sample and host clock trees' leaf nets.
- The chip's setup (+0.278 ns) is 0.028 ns below release run 10's on the
  same path, whose launch now comes 0.032 ns earlier and whose data path
  0.053 ns later after the sign-off ECO stage's sizing and routing, which was
  not traced further; it stays above release 1.1's +0.220 ns.

Release 1.1
-----------

Release 1.1 takes the chip through every sign-off check but the command's
routing check, which stands as a tool row. Its figures come from release run
3 (lane 12, late 13, top 24 and chip late 5): one ``make signoff`` in a clone
of commit 1fd38a2 with an empty build folder, without a stop, which ran
``signoff run --record`` on all four configurations and the own checks of
both pairs, and repeated every figure of release run 2, whose chip ECO had
stopped once (runs/anticosti_release_1_1.rst). The RTL is still frozen at
c5a1a81.

Changes
~~~~~~~

- The chip's clock tree ends its trunk in three ``sg13g2_buf_16`` with no
  gate, hangs the free registers on four regional chains and the test clock
  muxes on chains of their own, delays the lanes' branch to the latest group
  of the top, and balances every other group to the lane registers.
- The lane builds its own clock tree: 1.110 ns of sign-off latency at the slow
  corner against 1.439 ns in release 1.0.
- A sign-off ECO stage (``make top-close``, the close variant, the chip's
  final database) repairs the routed chip on parasitics extracted and scaled
  as sign-off does, in both modes, and routes only the nets that it changed.
- The chip ECO buffers pad inputs with more than eight loads or a load more
  than 1.5 mm away inside the core.
- The chip's flow estimates wires with the kit's via resistances, and the
  lane's views are written from extractions with each corner's capacitance
  scale.
- The late change sets the smoothing step's lowest bit when the shift drops a
  set bit (weight codes 1 to 3), so the smoothed shape no longer sits up to
  15.5 LSB below the mean (design review, R23). Its layout ECO extracts the
  first route in a session of its own and routes only the nets that its
  second repair changes. Three more planted faults cover the new step.
- The testbench adds the ``fullscale`` run, a satellite that clips every
  sample and takes the tap sums through -16384, which catches a tap adder
  mutant that survived before (lane mutants 30 of 30). Its sign-off at
  8980d98 on release run 3's databases gave the same verdicts.
- The own checks run on the late change's levels too, the flat timing reader
  takes the cell Liberty that the flow and sign-off read, and the
  electromigration script counts each instance's power once, at the supply of
  its corner, with the kit's resistances.

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``corr_lane``, frozen
     - lane 12
     - SIGNOFF PASS, 27 checks; ``signoff run --release`` passes (28 checks)
   * - ``corr_lane``, late change ECO
     - late 13
     - SIGNOFF PASS, 30 checks; ``signoff run --release`` passes (31 checks);
       6 of 715 standard cells moved
   * - ``anticosti``, frozen
     - top 24
     - SIGNOFF OPEN, 28 checks passed; the routing check's tool row open
   * - ``anticosti``, late change ECO
     - chip late 5
     - SIGNOFF OPEN, 29 checks passed (frozen, levels and goals among them);
       the same tool row open; no cell moved

Every own check passes at all four levels: clock tree (insertion 2.839 ns,
skew 0.511 ns at the slow corner), flat timing (func setup +0.220 ns, hold
+0.060 ns at the fast corner), scan flush, reset simulation, utilization
(51.7%), electromigration (chip 49.9% of the limit) and routing layers.

Against release 1.0 (full run at c371667):

=========================  ======================  ======================
Figure                     Release 1.0             Release 1.1
=========================  ======================  ======================
chip setup, func slow      -0.224 ns, 8 endpoints  +0.220 ns
chip hold, worst           +0.034 ns               +0.060 ns
slew and capacitance       14 and 3 pins over      none
clock slew, typical        158 ps                  94.5 ps
port skew, shift           1.232 ns                0.977 ns
clock insertion, slow      3.536 ns                2.839 ns
clock skew, slow           1.006 ns                0.511 ns
lane setup                 +0.068 ns               +0.244 ns
lane ECO setup             +0.044 ns               +0.204 ns
late change step           truncates               lowest bit set
=========================  ======================  ======================

Open items
~~~~~~~~~~

- The command's routing check counts the pad cells' TopMetal2 pins as
  routing (tool rows at both chip configurations); the own routing-layer
  check finds no wire above TopMetal1.
- The strict antenna deck of the sign-off tool's closing notes reads two of
  the lane's SRAM inputs over 220 (245.5 and 228.6), which sign-off's
  antenna check and OpenROAD pass. Diodes in front of those inputs cleared
  them on a copy of the lane, but stopped the chip's tree stage in a release
  run, and are not in the flow.
- The top's physical skew (0.326 ns against 0.25 ns) and the crossing to the
  lane pins (0.710 ns against 0.6 ns) are over the plan's budget, within the
  limits of skew and insertion.

Release 1.0
-----------

Release 1.0 holds the frozen design (RTL c5a1a81) with both levels taken to a
finished GDS, and the late change (a per-channel smoothing weight) as a patch,
a layout ECO of the lane and the chip on the ECO lane's views. Its figures
come from one ``make signoff`` from an empty build folder at commit c371667
(the full run: lane 7, top 19, late 2 and chip late 2), which rebuilt the
databases of lane 6, top 18, late 1 and chip late 1 exactly. The chip is not
signed off.

Contents
~~~~~~~~

- RTL of ``corr_lane`` and ``anticosti``, the reference model, the testbench,
  and the constraints of both modes (``func`` and ``shift``).
- The flow of both levels from synthesis to a finished GDS, the chip's
  three-pass ECO stage, and the GDS finishing (seal ring and fill).
- The late change as a patch in eco/ with its bench and model, the layout ECO
  of the lane and the chip's ECO stage on the ECO lane's views, each level
  with a sign-off configuration of its own.
- The hand-off targets (``make handoff handoff-reports``), which write each
  level's GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each mode
  and the timing and IR-drop reports (Anticosti-MCB integration).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict of the full run
   * - ``corr_lane``, frozen
     - lane 7 (c371667), as lane 6
     - SIGNOFF PASS, 28 checks; ``signoff run --release`` passes (29 checks)
   * - ``corr_lane``, late change ECO
     - late 2 (c371667), as late 1
     - SIGNOFF PASS, 31 checks; ``signoff run --release`` passes (32 checks); 9 of 24,318
       standard cells moved (goal 729)
   * - ``anticosti``, frozen
     - top 19 (c371667), as top 18
     - SIGNOFF OPEN, 26 checks passed; slack, clocks, electrical and the
       routing check's tool row open
   * - ``anticosti``, late change ECO
     - chip late 2 (c371667), as chip late 1
     - SIGNOFF OPEN, 27 checks passed (frozen, levels and goals among
       them); the same four rows open with the same figures

The chip needs no edit for the late change: every path through a lane pin
passes on the ECO lane's views (worst +1.415 ns setup and +0.159 ns hold at
the flow's view), so no standard cell of the chip moved (goal 1,287, 3% of
42,923). Its open rows are the frozen chip's. ``signoff run --release`` was
run on the lane and on the lane's ECO, whose runs pass it; it cannot pass on
either chip configuration while rows stay open.

Open items
~~~~~~~~~~

Each item stands in signoff/pending with its figure, its cause and the
attempts made, with the full run's figures (top 19, equal to top 18):

- Setup at the slow corner in functional mode, -0.224 ns on 8 endpoints.
- Port-register skew in shift mode, 1.232 ns against 1.2 ns, and clock slew
  of 158 ps against 150 ps at one register at the typical corner.
- Slew at the sample buffer's data inputs (14 pins) and capacitance at three
  SRAM outputs.
- Clock insertion of 3.568 ns against 3.5 ns and skew of 1.062 ns against
  0.6 ns at the slow corner (own check).
- Flat timing across both levels: func setup -0.446 ns, shift hold -0.010 ns
  at the slow corner (own check).
- Electromigration on the lane's Metal1 rails, 136.7% of the limit by the own
  check, whose source currents do not match the lane's power.
- The command's routing check counts the pad cells' TopMetal2 pins as routing
  (tool row). The own routing-layer check finds no wire above TopMetal1.
