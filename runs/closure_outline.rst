Closure at the 52% outline
==========================

Runs lane 6, top 14 and top 15 take both levels to the outline that the RTL
freeze fixes (specification, sections Floorplan and RTL freeze): lanes of
860.16 x 869.40 um, a 600 um spine and a 302.4 um band, a 3062 x 2790 um die
and 51.7% starting utilization. ``u_ref`` moves out of the crossing into the
spine's north arm. The lane runs on four threads, the chip on eight.

Lane 6
------

Lane 6 is lane 5's flow on the new outline (228 rows instead of 320) with the
TopMetal1 supply stripes at 50.4 um instead of 75.6 um. The logic band holds
the placed cells at 62.5% of its rows.

==========================  ==================  ===================
Stage                       Setup (slow)        Hold
==========================  ==================  ===================
placement (0.4 ns allowed)  -0.022 ns           -0.264 ns (fast)
routed, before ECO          +0.397 ns           -0.022 ns
final, flow's report        +0.326 ns           +0.061 ns (fast)
sign-off                    +0.068 ns           +0.043 ns
==========================  ==================  ===================

Detailed routing ended with no violation in 32 minutes. Sign-off passes
every check (runs/corr_lane_signoff.txt), with an IR drop of 0.13% against the
lane's 1.0%, on the GDS with the fill that meets the kit's density rules
inside the lane (document GDS finishing). The lane's own insertion delay is
1.57 ns after its tree (slow corner, placement parasitics), against the 1.2 ns
that the specification budgets; the lane's 2,372 flops behind a fanout limit
of 8 take about eight buffer levels.

The electromigration script still fails the lane: its Metal1 VDD rails carry
up to 0.602 mA against 0.440 mA (136.7%) at (207, 522) um, beside the shape
unit. The closer stripes did not lower the figure. The currents that the
script reads from the power-grid analysis sum to about 116 mA over the lane's
Metal5 to TopMetal1 via stacks, where the lane draws 23.2 mW, about 19 mA, so
most of that current runs between stripes through the Metal1 rails. Its
sources were replaced once by the whole TopMetal1 layer in a trial, which gave
the same figures to the last digit, so the sources that the analysis uses are
not the ones set. The cause is not found, and the figure is not trusted
either way.

Top 14
------

Top 14 was the first chip placement at the new outline, on the views of the
placed lane 6. Placement met the gate: -0.037 ns at the slow corner on the
estimator's multiplier, apart from one scan hop from a lane-exit lockup latch
into the receive FIFO at -3.119 ns. That hop is timed only in the flow's own
mode, where the domains keep their own clocks and the crossing bounds of
7.299 ns apply to it; it carries data only in shift mode, on one clock. The
flow's constraints now leave such hops untimed for setup.

Global routing had no overflow and took 56 seconds, against 67 overflowed
edges and 17 minutes in top 13 with ``u_ref`` in the crossing.

The clock tree failed. The tree builder took the lanes' clock pins and the
estimator's clock gates as macro sinks and clustered them up to 1.7 mm apart
behind one buffer, so the lane pins were reached 2 to 4 ns after the
crossing::

  clock balance round 0: u_lane2, 1 sinks, median 4.651 ns, 14 buffers
  clock balance round 0: u_lane1, 1 sinks, median 6.655 ns, 0 buffers
  clock balance round 0: target 6.308 ns, 854 buffers

The fix in top 15: the lane pins get a branch of their own from the trunk's
last stage (a buffer at the crossing and one per lane row), macro sinks are
clustered within 50 um, and a clock gate's balancing chain goes ahead of its
clock pin, since chains behind the gates left their enables 1.47 ns short.

Top 15
------

Top 15 is the chip on the final views of lane 6.

==========================  ================  ==============  ==========
Stage                       Setup (slow)      Hold            Overflow
==========================  ================  ==============  ==========
placement (0.4 ns allowed)  -0.275 ns         -0.307 ns       
clock tree                  -0.398 ns         +0.045 ns       
global route, repaired      -0.93 ns          -0.03 ns        0
routed (extracted)          -0.414 ns         -0.030 ns       
==========================  ================  ==============  ==========

Clock arrival by group after the tree (slow corner, placement parasitics):
the lane registers at 3.19 ns (pins at 1.62 ns plus the lane's 1.57 ns), the
top's register groups at 2.82 to 3.94 ns. Three groups lie behind the lane
registers and cannot be brought forward by buffers: the estimator's main gate
(645 flops, 3.94 ns), its ring gate (451 flops, 3.62 ns) and the trunk's own
register tree (2,352 flops, 3.35 ns). Their flops are spread over both spine
arms and the band (the main gate's over 1.2 mm of the spine), since global
placement spread the top's cells over both arms and the band at about 40%
each instead of gathering the estimator in the north arm.

The first detailed route ended with no violation in 17 minutes and then
stopped in antenna repair, since the pad nets that the global route keeps
from repeaters were still dont_touch (ODB-0373). They are released before
detailed routing now, and the second detailed route ended with no violation
in 26 minutes and no antenna after one round of diodes.

Top 16
------

Top 16 is ``make signoff`` from an empty build folder at 4cafe8b, on a new
build machine. It was stopped once, by hand, while the chip's final report
ran, and started again with the same build folder, so the record is of two
invocations. Every stage that both runs reached gave the same figures to the
last digit: lane 6's flow (+0.397 ns before its ECO, +0.326 ns after) and top
15's placement, tree, global route and chip ECO passes. Lane and chip took
about 1 h 50 min from synthesis to sign-off together, against about 4 hours
on the machine before.

The shift pass of the chip ECO, which stopped on a diode name in top 15,
ran through: hold in shift mode went from -2.542 ns to +0.101 ns at the
slow corner on placement parasitics, and the full route of every signal net
took 12 minutes with no violation and no antenna left. The route cost the
functional mode what the first pass had gained. The flow's report of the
final database reads -0.294 ns at the slow corner, against +0.026 ns after
the first pass, and sign-off, with its own extraction, -0.655 ns on
``u_rx_fifo.rd_bin[1]`` to ``u_decoder.entry[4]``, whose nets had slews of
1.1 to 1.7 ns, within their 2.5 ns limit.

``corr_lane`` gave SIGNOFF PASS, 29 checks, as lane 6 did. ``anticosti``
gave SIGNOFF FAIL with 24 checks passed:

==============  ===================================  ===================================
Check           Top 13                               Top 16
==============  ===================================  ===================================
slack           setup -12.282 ns, hold -2.220 ns     setup -0.655 ns (121 endpoints, TNS
                                                     -31.37 ns), hold +0.027 ns
clocks          clock slew 399 ps, port skew 2.08    clock slew 149 ps, port skew 1.295
                ns in shift mode                     ns in shift mode (16 of 30 registers)
electrical      469 slew, 106 capacitance pins       82 slew (``test_mode`` net, 3.78 ns),
                                                     9 capacitance, 2 fanout pins
sdc             port windows missed                  passes (its pending row is stale)
drc             Metal2 density (M2.j, M2Fil.h)       GatPoly global density 14.72% (15%)
routing         tool row (bond pads)                 tool row (bond pads), unchanged
record          -                                    figures differ from top 13's
==============  ===================================  ===================================

The own checks on top 16's sign-off netlists and parasitics:

====================  =============================================
Check                 Top 16
====================  =============================================
clock tree            insertion 3.805 ns, skew 1.346 ns slow (0.614
                      fast), lane skew 0.09 ns, top skew 1.012 ns;
                      1,091 sinks over 3.5 ns (fail)
flat timing           func setup -0.802 ns slow, shift hold -0.006 ns
                      slow (fail)
reset simulation      pass at both levels (chains end on reset flops)
scan flush            lane chain of 2,356 and four chip chains of 3,655
                      and 3,656 flops (pass)
utilization           51.7% of the chip core at the start (pass)
electromigration      lane VDD Metal1 136.7% (fail), chip pass
routing layers        no wire above TopMetal1 at either level (pass)
====================  =============================================

The clock tree check stopped in its first run on top 16, since it asked for
the net of the ``core_clk`` port with a command that takes only pins. It was
fixed and run again on the same netlists. That run gave the figures above,
and the late-clock bad case still fails it for all three reasons.

Top 17
------

Top 17 takes top 16's placement (the same synthesis and placement, from
the same commits of those stages) through a changed clock trunk and a
changed chip ECO. Its flow is commit a7ded7a.

Clock gates. In top 16 every clock gate hung at the leaves of the register
tree, five buffer levels below the crossing, with up to seven more levels
under it. The estimator's main gate reached its 645 registers at a median of
3.94 ns, 0.75 ns after the lane registers, where the balance can only add
delay. Its clock path at the slow corner, from the report of a probe on the
tree database::

  0.925  ^ clock_trunk_gate/X (sg13g2_and2_2)       trunk end, 1.32 ns after the pad
  1.497  ^ clkbuf_2_0_0_clock_trunk_root/X          four levels of the register tree
  2.590  ^ u_est.u_gate.u_cell/GCLK (sg13g2_slgcp_1)
  3.583  ^ u_est.u_normalize.value_held[29]/CLK     seven levels below the gate

The trunk's last stage now drives one ``sg13g2_buf_16`` at the crossing for
each gate of more than 300 registers (three), and a second AND gate from
which the tree builder grows a small tree for the other 22 gates. Two trials
of the tree stage alone, on top 16's placement, decided it: the three
buffers alone brought those gates ahead of the lane registers but left the
small gates 0.13 to 0.31 ns behind, and the first trial put the buffers back
into the register tree, since the trunk's AND gate took every load but the
lane branch.

============================  ===============  ===============
After the tree (slow)         Top 16           Top 17
============================  ===============  ===============
lane registers (target)       3.194 ns         3.283 ns
latest gated group            3.942 ns         balanced
register tree (2,352 flops)   3.353 ns         3.532 ns
setup after repair            -0.187 ns        +0.029 ns
hold buffers                  950              508
global route, repaired        -0.93 ns         -0.59 ns
============================  ===============  ===============

Chip ECO. A third pass repairs the functional mode again on the extracted
wires of the shift pass's full route and routes every signal net once more.
It repairs slews above 1.25 ns and keeps 0.3 ns of setup in hand, and a pad
input with more loads than the fanout limit gets a buffer inside the core,
whose net design repair is then free to buffer (``scan_en`` with 43 loads,
``test_mode`` with 53). The pass first stopped on the pad nets' dont_touch
(ODB-0372), which is now lifted while their loads move. The chip's GatPoly
fill bars are 2.0 um wide instead of 1.4 um, which takes the chip's own
GatPoly fill from 2.2% to 3.2% of the die.

==============================  ==============  ==============  ==============
Chip ECO (flow's extraction)    First pass      Shift pass      Last pass
==============================  ==============  ==============  ==============
func setup before               -0.238 ns                       -0.286 ns
func setup after repair         +0.079 ns                       +0.186 ns
shift hold before (slow)                        -2.382 ns
shift hold after repair                         +0.109 ns
after its full route                            func -0.286 ns  -0.014 ns
slew / capacitance / fanout     63 / 22 / 3     67 / 15 / 3     15 / 15 / 2
==============================  ==============  ==============  ==============

Each full route of the chip took about 12 minutes with no violation left
and no antenna after one round of diodes.

Top 17 was signed off alone, with the lane of top 16 (``make top-signoff``,
then the own checks). ``anticosti`` gave SIGNOFF FAIL with 24 checks passed.
The only failure is the pending row of DRC, since the kit's decks now pass:
GatPoly at 15.66% of the die.

==============  ==============================  ==============================
Check           Top 16                          Top 17
==============  ==============================  ==============================
slack           setup -0.655 ns (121            setup -0.437 ns (20 endpoints,
                endpoints), hold +0.027 ns      TNS -1.618 ns), hold +0.004 ns
clocks          port skew 1.295 ns (shift)      port skew 1.233 ns (shift),
                                                clock slew 165 ps at one pin
electrical      82 slew, 9 capacitance,         16 slew (sample buffer data
                2 fanout pins                   inputs), 9 capacitance (SRAM
                                                outputs), 2 fanout pins
drc             GatPoly 14.72%                  passes
routing         tool row                        tool row
==============  ==============================  ==============================

====================  ==================================  ==================================
Own check             Top 16                              Top 17
====================  ==================================  ==================================
clock tree            insertion 3.805 ns, skew 1.346 ns   insertion 3.598 ns (47 sinks
                                                          over), skew 1.069 ns slow,
                                                          0.487 ns fast (fail)
flat timing           func setup -0.802 ns, shift hold    func setup -0.560 ns, shift hold
                      -0.006 ns                           -0.041 ns (fail)
reset simulation      pass                                pass
scan flush            pass                                pass
utilization           51.7%                               51.7% (pass)
electromigration      lane 136.7% (fail), chip pass       lane 136.7% (fail), chip VSS
                                                          98.8% (pass)
routing layers        pass                                pass
====================  ==================================  ==================================

What is left, and its cause as read from the reports:

- Setup. Each ECO pass ends in a full route of the signal nets, which moves
  the worst slack by 0.2 to 0.3 ns after its repair, and sign-off's
  extraction reads the receive FIFO to decoder path 0.46 ns worse than the
  flow's (+0.025 ns there). That path crosses the band from its east end.
- Port skew in shift mode. The sample clock mux takes ``core_clk`` from a
  leaf of the register tree, so the capture registers behind it are clocked
  at 4.43 ns against a mean of 3.20 ns. The clock muxes can join the clock
  gates' own tree at the crossing, as the gates did in top 17.
- Electrical. The sample buffer's data inputs carry 1.2 ns of slew against
  its 0.595 ns limit, two root buffers of gated clocks drive 16 loads, and
  nine SRAM outputs drive more than 64 fF.
- Clock tree. The register tree's median arrives 0.25 ns after the lane
  registers, and its far leaves over 3.5 ns.

The figures of lanes and chip in top 17 rest on the SRAMs' own Liberty
views at each corner and on the lane's Liberty views; flat timing, the own
check, reads the lane's netlist and parasitics instead.

Top 18
------

Top 18 is top 17's database taken again through the chip ECO's last pass
only, from the shift pass's database, since the first two passes did not
change. The last pass now also buffers each SRAM output whose load lies
further than 150 um halfway along its net, as the lane's ECO does, buffers
each SRAM input with a single load and more than 0.45 ns of slew beside its
pin, and gives each clock buffer that drives more than eight loads a twin for
the eastern half of them. It buffered 47 SRAM outputs, no SRAM input (the
flow's extraction read every sample buffer data input under 0.45 ns, where
sign-off reads up to 1.24 ns), and split the two gated clock roots of fanout
16. Its flow is commit 1119f86.

The flow's report of the final database reads -0.021 ns of setup at the slow
corner and +0.094 ns of hold at the fast corner.

Top 18 was signed off alone as top 17 was. ``anticosti`` gave SIGNOFF OPEN
with 25 checks passed: nothing fails outside its pending rows.

==============  ==============================  ==============================
Check           Top 17                          Top 18
==============  ==============================  ==============================
slack           setup -0.437 ns (20             setup -0.224 ns (8 endpoints,
                endpoints), hold +0.004 ns      TNS -0.568 ns), hold +0.034 ns
clocks          port skew 1.233 ns, clock       port skew 1.232 ns, clock
                slew 165 ps                     slew 158 ps
electrical      16 slew, 9 capacitance,         14 slew (sample buffer data
                2 fanout pins                   inputs), 3 capacitance, no
                                                fanout miss
drc             passes                          passes
==============  ==============================  ==============================

====================  ==================================  ==================================
Own check             Top 17                              Top 18
====================  ==================================  ==================================
clock tree            insertion 3.598 ns, skew 1.069 ns   insertion 3.568 ns (39 sinks
                                                          over), skew 1.062 ns slow,
                                                          0.481 ns fast (fail)
flat timing           func setup -0.560 ns, shift hold    func setup -0.446 ns, shift hold
                      -0.041 ns                           -0.010 ns (fail)
others                as top 17 above                     reset simulation, scan flush,
                                                          utilization (51.7%), routing
                                                          layers and the chip's
                                                          electromigration pass; the
                                                          lane's electromigration fails
====================  ==================================  ==================================

Top 18 is the best routed database of the chip. The sample buffer's data
inputs are the one electrical class that the last pass cannot see, since the
flow's extraction reads their slew at under half of sign-off's.

Full run at c371667
-------------------

``make signoff`` ran once from an empty build folder at commit c371667
(``build/`` a link to an empty folder, working tree clean), from 07:06 to
09:35, with every step in one invocation. It now also builds the late
change's ECO of the lane and of the chip and signs off all four
configurations, and runs the steps that wait for nothing else side by side.
Its levels are named lane 7, top 19, late 2 and chip late 2.

==========================================  ===========  ==============
Step                                        Minutes      Threads
==========================================  ===========  ==============
lane, synthesis to filled GDS and views     31           4
chip, synthesis to finished GDS             64           8
lane ECO, patched synthesis to views        28           4
chip ECO, both modes, report and GDS        5            8
sign-off ``corr_lane``                      21           3
sign-off ``corr_lane_eco``                  22           3
sign-off ``anticosti``                      39           4
sign-off ``anticosti_eco``                  41           4
own checks                                  15           1
==========================================  ===========  ==============

Every database came out as before: the lane's final netlist and views equal
lane 6's, the chip's tree database and final netlist equal top 18's, and the
ECO lane's views equal late 1's, so every figure below is also that of the
earlier run. The flow reads -0.021 ns of setup at the slow corner and
+0.094 ns of hold at the fast corner on the chip's final database, as for
top 18.

================  ====================================================
Configuration     Verdict (full run)
================  ====================================================
corr_lane         SIGNOFF PASS, 28 passed, setup +0.068 ns, hold
                  +0.043 ns
corr_lane_eco     SIGNOFF PASS, 31 passed, setup +0.044 ns, hold
                  +0.039 ns, 9 cells moved
anticosti         SIGNOFF OPEN, 26 passed; open: routing (tool row),
                  slack (setup -0.224 ns, 8 endpoints), clocks (port
                  skew 1.232 ns in shift mode, clock slew 158 ps),
                  electrical (14 slew, 3 capacitance pins)
anticosti_eco     SIGNOFF OPEN, 27 passed (frozen and goals among them,
                  no cell moved); open: the same four checks with the
                  same figures
================  ====================================================

The own checks failed on the clock tree (insertion 3.568 ns with 39 sinks
over 3.5 ns, skew 1.062 ns at the slow corner), flat timing (func setup
-0.446 ns, shift hold -0.010 ns at the slow corner) and the lane's
electromigration (Metal1 VDD 136.7%), and passed reset simulation, scan flush
(a lane chain of 2,356 flops and chip chains of 3,655 and 3,656), utilization
(51.7% at the start) and routing layers. The target therefore ended with an
error, listing those three steps in ``build/signoff/failed.txt``. The own
checks were not run on the ECO levels.

``signoff run --release`` was run on the full run's lane and lane ECO
afterwards; the chip's configurations cannot pass it with rows open, and it
was not run on them.

Release 1.1 trials
------------------

The chip's open classes were worked again with methods of other kinds than
the ECO passes of top 16 to top 18, each in a build folder of its own on the
full run's databases. None of the runs below is a full run, and none of
their figures stands for the release until one ``make signoff`` from an empty
build folder repeats it.

Timer correlation (anticosti_correlation.rst). The flow's final extraction
and sign-off's slow SPEF are the same file apart from ``C_UNIT`` (1.12 at the
slow corner, 0.88 at the fast one), and the Liberty lists and derates are the
same, so sign-off read top 19's worst path 0.203 ns worse than the flow on
capacitance alone. The five sample buffer inputs over their limit were driven
by ``sg13g2_buf_1`` repeaters that the last ECO pass had sized with no wire,
and the full route after that pass cost ``a_product[8]`` another 0.205 ns. The
flat check read the kit's later cell Liberty, which neither the flow nor
sign-off reads; with the platform's it gives sign-off's figures within 7 ps.

Sign-off ECO (anticosti_signoff_eco.rst). A new stage (``make top-close``,
close variant) repairs the routed chip on parasitics extracted and scaled as
sign-off does, in func and shift mode in turn, sizing first, then clock delay
cells for registers that are still short, buffers beside SRAM pins and hold
cells, and routes only the nets that it changed. The DRT-1010 stop of top 13
came from extraction, which orders every wire of the database again: the
stage extracts in a session of its own and never routes an extracted
database. On top 19 (close 1) the stage's timer agreed with sign-off to 0.1
ps on the 20 worst endpoints, and ``signoff run --only timing`` passed slack,
electrical and clocks in both modes at every corner.

Clock tree (anticosti_clock_tree.rst, corr_lane_clock_tree.rst). The earliest
sink of the own check was no second clock path: the top had been balanced to
a lane latency of 1.57 ns (lane 6 at placement) where the routed lane's
registers arrive after 1.44 ns. The trunk now ends in three ``sg13g2_buf_16``
with no gate, the free registers hang on four regional chains, SRAM clock
pins join their region's leaves, the test clock muxes take chains of their
own from the crossing, and delay is added from the top down. The lane builds
its own tree (six cells from pin to a gated flop, 1.110 ns of sign-off
latency against 1.439 ns).

Top 20 is top 19's placement taken through the new chip tree, the three-pass
ECO and the sign-off ECO stage, on lane 7's views. Its sign-off run passed
every check but the routing tool row, the record of the full run's figures,
and the three pending rows under which nothing failed any more.

=========================  ======================  ==========================
Class                      Full run at c371667     Top 20 (own build)
=========================  ======================  ==========================
setup, func slow           -0.224 ns, 8 endpoints  +0.062 ns
hold, worst                +0.034 ns               +0.084 ns (fast)
electrical                 14 slew, 3 capacitance  none
clock slew, typical        158 ps                  123 ps
port skew, shift           1.232 ns                0.756 ns
clock tree insertion       3.536 ns                3.010 ns
clock tree skew, slow      1.006 ns                0.528 ns
top skew, slow (0.25)      0.730 ns                0.327 ns
flat timing, func slow     -0.224 ns               +0.062 ns
flat timing, shift hold    +0.034 ns               +0.242 ns
=========================  ======================  ==========================

The full run's column gives the own checks as the corrected flat reader
reads that run's databases. The top's physical skew is still over its 0.25 ns
budget, most of it inside the estimator's main gate, whose 645 registers
spread over 1.45 mm of the spine. Top 20 was built on lane 7's views. Top 21 is
the same placement on lane 8's views with the tree balanced to lane 8's
latency (1.11 ns), taken to global route only: no overflow, the flow's repair
ended at -0.369 ns on ``u_est.a_product[1]`` where top 20's ended at -0.370 ns
at the same stage, and the clock arrived at 2.39 to 2.91 ns at the slow
corner after the tree (top 20: 1.58 to 3.10 ns). No trial has routed or
signed off the chip on lane 8's views, which the next full run does. Lane 9,
the lane built from synthesis in an empty build folder at 689d1db, gave lane
8's sign-off figures exactly (setup +0.244 ns, hold +0.081 ns, latency
1.110 ns, 343,353 um\ :sup:`2`): every check passed but the record of
release 1.0's figures (cell area, power and setup moved).

Lane electromigration (corr_lane_electromigration.rst). The via-stack
argument was wrong: each cut level carried the whole current, 116.4 mA,
because the analysis added the timer's own power of each instance to the
workload's, took the fast corner's supply and the platform's via resistances.
With the script fixed, the lane reads 13.2% of its Metal1 limit and the chip
53.6%, on the full run's databases and on the late change's.

Product path (anticosti_product_path.rst). Mapped on its own as a carry-save
tree with a prefix adder, the estimator's product sum met placement with 0.25
ns to spare where the flat mapping gave a ripple carry 0.28 ns short. It
lowers the starting utilization to 50.9%, outside the check's window, and
stays off.

Release 1.1 runs
----------------

Release run 1 (c1e31e0) built the flow of the trials above from an empty
build folder: both lane configurations passed sign-off, and the chip missed
only one pad pin's slew and the own check's skew (0.699 ns), whose causes
were a long unbuffered pad net and the estimator's main clock gate arriving
0.24 ns after the lane registers. Release run 2 (0bdeea1, continued at
8671282 after a stop in the chip ECO's antenna repair) passed every check of
every configuration but the routing tool row, and every own check at all four
levels: setup +0.220 ns, hold +0.060 ns, insertion 2.839 ns and skew
0.511 ns at the slow corner (anticosti_release_1_1.rst).
