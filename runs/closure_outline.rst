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
