Release 1.2 runs
================

Release runs are made as for release 1.1 (runs/anticosti_release_1_1.rst):
one ``make signoff`` in a fresh clone of the main line, with build/ a link to
an empty folder. Release 1.2 adds three steps to the run: the own check of
the lane views against the flat lanes (``signoff-lane-views``, in both
pairs), the flat checks on both levels' parasitics joined at the lane pins,
and the strict antenna deck on the four GDS (``signoff-antenna-strict``).

Run 5 (8c4ad71)
---------------

Run 5 started at 09:36 from an empty build folder at 8c4ad71, with the new
lane views, the lane's outputs loaded for their longest top-level wires, the
joined flat parasitics, the documents of release 1.2 and no SRAM diodes.
Lane 14 was built and signed off in 57 minutes:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS (27 checks),        setup +0.076 ns (slow), hold +0.069 ns
                    ``--release`` PASS (28)          (fast) and +0.247 ns (slow), IR 0.08%,
                                                     mutants 100% and 90% (control)
``corr_lane_eco``   SIGNOFF FAIL (28 passed)         slack: setup -0.096 ns, 4 of 4,880
                                                     endpoints; frozen: 14 cells moved that the
                                                     list does not name, and one name that
                                                     matches no change
==================  ===============================  ==========================================

The chip (top 26) stopped in its tree stage, as top 25 of run 4 had::

  [INFO RSZ-0032] Inserted 349 hold buffers.
  [INFO DPL-0034] Detailed placement failed on the following 1 instances:
  [INFO DPL-0035]  hold18786
  [ERROR DPL-0036] Detailed placement failed.

The cause is the one traced on top 25 (corr_lane_antenna_probe.rst, section
Release 1.2): hold repair puts a buffer halfway along a west pad's net, which
can fall in the blocked core margin beside the pads, more rows away from a
free row than the legalizer reaches. In release run 3 no such buffer lay more
than 100 rows from a free row. The fix (a42bfa6) moves such a buffer to the
input of the register at the end of its chain before legalization.

Lane setup
~~~~~~~~~~

Lane 14's worst setup path is release 1.1's, the read-add-write of the
accumulator (``acc_rdata[0]`` to ``acc_wdata[20]``), 0.168 ns worse than
lane 12's +0.244 ns. The logic is the same gate for gate. The difference is
in the last stages, where a placement that moved with the new output drivers
left ``_31360_`` (``sg13g2_o21ai_1``) driving 36.6 fF instead of 25.5 fF::

  lane 12:  1   25.4860    0.4196    0.4042    6.6209 ^ _31360_/Y (sg13g2_o21ai_1)
  lane 14:  1   36.6359    0.5826    0.5325    6.7156 ^ _31360_/Y (sg13g2_o21ai_1)

The lane still passes, but release 1.1's +0.244 ns is the floor that release
1.2 must keep, so the lane's repair must take that path back, for example by
repairing the lane with a setup margin that upsizes such a driver.

The late change on lane 14
~~~~~~~~~~~~~~~~~~~~~~~~~~

The late change's layout ECO ran on lane 14, but its sign-off configuration
names the cells that the ECO removed and moved on lane 12, so 14 moved cells
were not named and one name matched nothing. Its setup repair also left the
shape unit's update path 0.096 ns short (``u_shape.slot[0]`` to
``u_shape.word_smooth[61]``). Both follow from a new frozen lane: the list
must be taken again from the ECO's own ``late_removed.txt`` and
``late_moved.txt`` of the lane that release 1.2 freezes, and the ECO's setup
repair looked at again on it.

Run 5 continued (f56e1fc)
-------------------------

To see the chip on the new views, the same clone was moved to f56e1fc, which
is 8c4ad71 with a42bfa6 alone, and ``make signoff`` was run again in the same
build folder. This is not a release run.
The tree stage then moved the hold buffers that had landed in the blocked
margin to their registers' inputs and placed the rest::

  hold buffer hold18702 moved from (370.99, 1599.39) to (427.61, 1536.80) um, at u_capture.pin_l1\[0\]$_DFF_P_/D

Global routing had no overflow. The chip (top 26 continued) read as release
1.1's chip did, open only on the routing check's tool row:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``anticosti``       SIGNOFF OPEN (28 passed)         setup +0.216 ns (slow, func: ``u_sbuf_l1``
                                                     to ``u_wheel.read_l1[5]``), hold +0.047 ns
                                                     (fast: ``u_wheel.l2_write`` to
                                                     ``u_sbuf_l2``), port skew 0.614 ns, clock
                                                     slew 133.0 ps, power 101.4 mW, IR 0.60%,
                                                     42,086 placed cells
==================  ===============================  ==========================================

Against release 1.1's chip (+0.220 ns setup, +0.060 ns hold, clock slew
94.5 ps) setup is 4 ps and hold 13 ps smaller, both on top-only paths at the
sample buffers, and the clock slew is 38.5 ps larger, within the 150 ps limit.
All three are below release 1.1's figures, which release 1.2 must keep, and
none has been traced yet.

The own checks of the pair that ran before the stop::

  clock_tree func slow insertion_ns 2.877 at u_est.amp_los[3]$_SDFFE_PP0N_/CLK
  clock_tree func slow skew_ns 0.504 over 13970 sinks
  clock_tree func slow physical_skew_ns 0.315 over every sink (budget 0.35)
  flat_timing func slow setup_slack_ns 0.076 tns_ns 0.000
  flat_timing func fast hold_slack_ns 0.048 tns_ns 0.000
  flat_timing shift fast hold_slack_ns 0.047 tns_ns 0.000

The clock tree check passes (insertion 2.877 ns, skew 0.504 ns, against
release 1.1's 2.839 and 0.511 ns), and so does flat timing on the joined
parasitics, whose worst setup is lane 14's own accumulator path.

The own check of the lane views on this pair failed on 81 to 94 long lane
outputs (anticosti_lane_views.rst, section The chip built on the new lane).
The strict antenna deck read one SRAM input over 200 on lane 14 and inside
each lane of the chip (204.1 at (482.8, 117.0) um, lane coordinates), and two
on the lane ECO and the chip ECO (220.2 and 205.2), since run 5 has no SRAM
diodes. The reset simulation passed at both levels and the lane's scan flush passed
(chain of 2,356 flops). The late change's lane failed sign-off again on the
same two checks, and the chip on its views (``anticosti_eco``, no edit, 0
cells moved, setup +0.216 ns, hold +0.047 ns) read SIGNOFF FAIL on the levels
check, which needs the lane ECO's run to pass, beside the routing tool row.
The run was stopped at 13:05, during the chip's scan flush, so utilization,
electromigration, routing layers and the own checks of the late change's pair
did not run.

Run 6 (aa503a8)
---------------

Run 6 started at 13:28 from an empty build folder at aa503a8: the main line
of run 5 continued with the SRAM diodes, the tree stage's fix and scalar
clock tree arcs, and two new changes, an output buffer at each lane pin
(anticosti_lane_views.rst, section Output buffers at the lane pins) and, in
the chip's sign-off ECO stage, delay cells for hold on SRAM inputs as well as
register inputs under 0.07 ns (run 5's worst hold was ``u_wheel.l2_write``
to ``u_sbuf_l2`` ``A_REN`` at +0.047 ns, which the old 0.03 ns margin and a
filter on macro pins had left alone).

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS                     setup +0.086 ns (slow), hold +0.106 ns
(lane 16)                                            (fast)
``corr_lane_eco``   SIGNOFF FAIL (frozen, slack)     setup -0.104 ns; 22 cells moved, the list
(late 15)                                            still lane 12's
==================  ===============================  ==========================================

The lane ECO stage's output buffers went in as planned (168, at most
35.2 um from their pins), but the lane's setup was again far below release
1.1's +0.244 ns, on the same accumulator path as lane 14
(``acc_rdata[2]`` to ``acc_wdata[20]``), with ``_31360_``
(``sg13g2_o21ai_1``) driving 38.3 fF and ``_31368_`` (``sg13g2_nand3_1``)
37.5 fF. Its ECO stage had read the path at +0.452 ns before and +0.345 ns
after its repairs, where sign-off read +0.086 ns.

Two causes were found in the lane ECO stage, both in how it times the wires:

* It read its extraction unscaled, while sign-off times the slow corner with
  1.12 times the kit's nominal capacitance. On lane 16's routed database the
  stage's start figure drops from +0.452 to +0.208 ns when each corner reads
  a copy scaled as sign-off scales it.
* A net that the repair changed lost its SPEF parasitics and was timed with
  no wire at all: with the scaled copies, four resizes on the accumulator
  path read +0.447 ns. With placement estimates set up under the SPEF, the
  same repair sized 8 cells and inserted 9 buffers and reached +0.590 ns.

Both are fixed at f67bdac. The lane ECO's update path had the same kind of
loss after its second repair (+0.059 ns sized, -0.104 ns after routing the
changed nets): with every unchanged cell locked, the legalizer moved each
resized cell to the nearest free site, up to 32.3 um away (``_30131_``
32.3, ``acc_rdata[2]`` 29.7, ``late_32`` 28.5 um), and its nets were
routed again over that distance. The repairs' legalization now lets the
cells within 10 um of a resized lane cell, in its row and the rows beside
it, move too (5461a34); on run 6's first route that second repair ended at
-0.038 ns instead of -0.104 ns. Buffers in the second repair, tried too,
stop the resizer while the incremental global route is open (RSZ-0074 on
``_29944_/Y``), and were left out.

The chip of run 6
~~~~~~~~~~~~~~~~~

The run went on while the next lane was built, at the lowest scheduling
priority once release run 7 had started, and its chip (top 28, on lane 16's
views) read as release 1.1's chip does, open on the routing tool row alone:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``anticosti``       SIGNOFF OPEN (28 passed)         setup +0.179 ns (slow, func:
(top 28)                                             ``u_est.use_step[4]`` to
                                                     ``u_est.u_multiplier_a.partial_low[18]``),
                                                     hold +0.084 ns (fast), port skew 0.745 ns,
                                                     clock slew 134.1 ps, power 101.7 mW, IR
                                                     0.61%, 42,001 placed cells
``anticosti_eco``   SIGNOFF FAIL (levels; routing    0 cells moved; the levels check needs the
(chip late 6)       open)                            lane ECO's run to pass
==================  ===============================  ==========================================

The chip's sign-off ECO stage put no delay cell in for hold; its hold came
out at +0.084 ns without one. The own check of the lane views on this pair
is the first on lanes with an output buffer at each pin::

  lane_views func slow setup outputs 672 pins, view minus flat median +2.6 ps, kindest +17.9 ps at u_lane3/est_evt_pi[19], most pessimistic -5.4 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.4 ps, kindest +21.7 ps at u_lane2/est_evt_pi[19], most pessimistic -4.9 ps
  lane_views func fast FAIL u_lane2/est_evt_pi[19] setup: view 5.5409 ns, flat 5.5192 ns, 21.7 ps kinder

Where run 5's chip read 81 (slow) and 94 (fast) output checks over 20 ps,
up to 57.3 ps, top 28 reads none at the slow corner and one at the fast
corner, 1.7 ps over (anticosti_lane_views.rst). Its flat timing passed (func
setup +0.086 ns, lane 16's own path; hold +0.084 ns), and so did
utilization and the routing layers. Its clock tree check passed on the
limits (insertion 2.866 ns, skew 0.541 ns), but the physical skew over every
sink, 0.357 ns, is 7 ps over the plan's new budget of 0.35 ns, and the skew
leaves 0.059 ns of the 0.6 ns limit where release 1.1 left 0.089 ns. The
strict antenna deck reported no item on any of run 6's four GDS. Of the own
checks, two failed: the lane views on the frozen pair (the one pin above) and
flat timing on the late change's pair (late 15's own -0.104 ns path); the
clock tree, reset simulation, scan flush, utilization, electromigration and
routing layer checks passed at both pairs, and the lane views check passed on
the late change's pair (kindest +18.5 ps).

Lane 17 and late 16
~~~~~~~~~~~~~~~~~~~

The late change's frozen list and moved-cell goal follow the lane that the
release freezes, so the new lane and its ECO were built first in a clone of
their own (f67bdac; the ECO at 5461a34, whose change touches only the ECO's
scripts), four threads a stage as in a release run:

* Lane 17: the ECO stage reads +0.208 ns before and +0.351 ns after its
  repairs; sign-off +0.351 ns setup (slow) and +0.093 ns hold (fast), every
  check passing but the record, since the output buffers and repairs moved
  the cell area 2.5% from release 1.1's (352,070 against 343,350 um2), which
  a release run records.
* Late 16: the first repair's route read -0.388 ns, the second repair
  +0.126 ns on that route and +0.095 ns after routing its changed nets; 46
  cells removed, 62 moved, of 24,234 standard cells at the start.

``scripts/frozen_except.py`` wrote the exceptions and the goal (727) into
``signoff/corr_lane_eco.toml`` from late 16's lists (2a019a6), and release
run 7 started from that commit.

Run 7 (2a019a6)
---------------

Run 7 started at 15:02 from an empty build folder at 2a019a6. Its lane and
lane ECO are the prebuilt lane 17 and late 16 exactly (the lane's final
netlist and DEF have the same checksums), and both passed sign-off with
``--record``:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS (27 checks)         setup +0.351 ns (slow), hold +0.093 ns
(lane 17)                                            (fast), IR 0.08%, clock slew 50.0 ps,
                                                     cell area 352,073 um2
``corr_lane_eco``   SIGNOFF PASS (30 checks)         setup +0.095 ns, hold +0.107 ns, 61 of 727
(late 16)                                            standard cells moved
==================  ===============================  ==========================================

The lane is back above release 1.1's +0.244 ns and +0.081 ns. The lane ECO's
setup, +0.095 ns, is below release 1.1's late 13 (+0.204 ns): the new
update path's cells land wherever the legalizer finds room in a lane that now
has 168 output buffers and more repair, and the second repair stops at
+0.126 ns with sizing alone on the first route's wires.

The chip (top 29, on lane 17's views) came to its sign-off ECO stage at
-0.577 ns, and the stage left it at -0.262 ns on one endpoint::

  signoff eco func before slow: setup -0.577 ns (TNS -1.154), hold 0.253 ns (TNS 0.000), 13 slew, 12 capacitance, 1 fanout
  signoff eco func after useful skew slow: setup -0.274 ns (TNS -0.274), hold 0.253 ns (TNS 0.000), 13 slew, 11 capacitance, 1 fanout
  signoff eco func after setup and hold slow: setup -0.262 ns (TNS -0.262), hold 0.252 ns (TNS 0.000), 10 slew, 10 capacitance, 1 fanout

The path runs from ``u_est.use_step[4]`` to
``u_est.u_multiplier_a.partial_low[20]`` and loses 1.15 ns in one gate::

  1    0.1134    1.4644    1.1465    9.4223 ^ _31295_/Y (sg13g2_xnor2_1)
  1    0.0369    0.1021    0.4814    9.9037 ^ place13295/X (sg13g2_buf_8)

``_31295_`` drives 113 fF of wire to a placement buffer at 1.46 ns of slew,
under the slew limit, so neither the far-load step nor the slow-driver step
(which sized placement buffers only) touched it, the kit has no larger
``xnor2``, and the resizer cannot buffer on the routed database (RSZ-0074).
The stage now puts an ``sg13g2_buf_8`` beside the output of a logic gate on
a path short of the margin that drives its net at 0.8 ns of slew or more
(d2324d3). On run 7's database the first pass then read +0.064 ns after the
slow drivers (``_31295_`` and ``_41673_``) and +0.121 ns after sizing, in the
stage's own timer, which matches sign-off's.

Run 7 was stopped at 17:15, while the chip's sign-off runs were under way.
Release run 8 started at 17:17 from an empty build folder at d2324d3. To have
the chip's figures before run 8 ends, run 7's clone was also moved to
d2324d3 and the chip's stages from the sign-off ECO on, its two sign-off
runs, both pairs' own checks and the strict deck were made again there at
the lowest scheduling priority, without running the lane's sign-offs again
(run 7 continued; not a release run).

Run 7 continued (d2324d3)
~~~~~~~~~~~~~~~~~~~~~~~~~

In run 7's clone at d2324d3, the sign-off ECO stage's first change (slow
logic drivers on paths within 0.05 ns of zero only) took the chip (top 29
continued) to sign-off, open on the routing tool row alone:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``anticosti``       SIGNOFF OPEN (28 passed)         setup +0.113 ns (slow, func:
(top 29 continued)                                   ``u_est.use_step[4]`` to
                                                     ``u_est.u_multiplier_a.partial_low[16]``),
                                                     hold +0.075 ns (fast), port skew 0.786 ns,
                                                     clock slew 138.7 ps, power 101.1 mW, IR
                                                     0.59%, 41,586 placed cells
==================  ===============================  ==========================================

Its worst path is the next one of the same shape, ``_31312_``
(``sg13g2_xor2_1``) driving 64.7 fF at 0.85 ns of slew, which the stage
had left because the path lay at +0.113 ns; 5a660cf takes the step to every
path under the stage's 0.2 ns margin, and release run 8 starts from it.

The own checks of this pair are the first on lane 17 with the chip built on
its views::

  clock_tree func slow insertion_ns 2.875, skew_ns 0.519 over 13970 sinks, physical_skew_ns 0.331 (budget 0.35)
  flat_timing func slow setup_slack_ns 0.113; func and shift fast hold_slack_ns 0.075
  lane_views func slow setup outputs 672 pins, view minus flat median +2.5 ps, kindest +18.9 ps at u_lane3/est_evt_pi[19], most pessimistic -4.2 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.5 ps, kindest +22.8 ps at u_lane3/est_evt_pi[19], most pessimistic -2.3 ps
  lane_views func fast FAIL u_lane2/est_evt_pi[17] setup: view 5.5360 ns, flat 5.5144 ns, 21.6 ps kinder
  lane_views func fast FAIL u_lane2/est_evt_pi[19] setup: view 5.4723 ns, flat 5.4497 ns, 22.6 ps kinder
  lane_views func fast FAIL u_lane3/est_evt_pi[19] setup: view 5.4195 ns, flat 5.3967 ns, 22.8 ps kinder

The clock tree is back within the plan's physical skew budget (0.331 ns),
and its skew (0.519 ns) close to release 1.1's 0.511 ns. The lane views pass
at the slow corner in both modes and miss at the fast corner on three
``est_evt_pi`` pins by 1.6 to 2.8 ps, the residue traced on top 28; on the
late change's pair one pin (21.5 ps). The inputs stay within 6.0 ps kinder.
Flat timing, reset simulation (both levels), scan flush (lane chain of
2,356 flops, the chip's chains of 3,656), utilization and routing layers
passed; electromigration passed on the frozen pair. The strict antenna deck
reported no item on any of the four GDS (lane 17, late 16, top 29 continued
and its late change chip). The late change chip's sign-off run did not
finish: with release run 8 building beside it, the machine ran out of memory
and the kernel ended the run's process, so that pair's electromigration
check, which reads its power, failed for want of it. Run 8 gives both.

Run 8 (5a660cf)
---------------

Release run 8 started at 17:34 from an empty build folder at 5a660cf, and
ran without a stop until 20:32 (2 h 58 min); ``make signoff`` listed two
failed steps, ``signoff-lane-views`` and ``signoff-lane-views-eco``. It built lane 17 and late 16 a third time, the chip (top
30) on lane 17's views, and the chip on late 16's views (chip late 7), and
ran ``signoff run --record`` on all four configurations:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS (27 checks);        setup +0.351 ns (slow), hold +0.093 ns
(lane 17)           ``--release`` PASS (28)          (fast), IR 0.08%, clock slew 50.0 ps,
                                                     mutants 100% and 90% (control)
``corr_lane_eco``   SIGNOFF PASS (30 checks);        setup +0.095 ns, hold +0.107 ns, 61 of 727
(late 16)           ``--release`` PASS (31)          standard cells moved
``anticosti``       SIGNOFF OPEN (28 passed)         setup +0.229 ns (slow, func: ``u_sbuf_l1``
(top 30)                                             to ``u_wheel.read_l1[5]``), hold +0.075 ns
                                                     (fast), port skew 0.786 ns, clock slew
                                                     138.7 ps, power 101.1 mW, IR 0.59%, 41,592
                                                     placed cells
==================  ===============================  ==========================================

The chip's sign-off ECO stage buffered the eight slow logic drivers of the
trial on run 7's database and reached +0.209 ns in its first pass; sign-off
reads +0.229 ns, above release 1.1's +0.220 ns, with the worst path back on
the sample buffer's read (``u_sbuf_l1`` to ``u_wheel.read_l1[5]``), as in
release 1.1. Hold is +0.075 ns against release 1.1's +0.060 ns. The chip is
open on the routing tool row alone, as before, so ``--release`` was run on
the two lane configurations only, in the run's clone, and both passed.

Own checks of the frozen pair::

  clock_tree func slow insertion_ns 2.875, skew_ns 0.519 over 13970 sinks, physical_skew_ns 0.331 (budget 0.35)
  clock_tree func fast skew_ns 0.255, physical_skew_ns 0.169
  flat_timing func slow setup_slack_ns 0.229; func and shift fast hold_slack_ns 0.075
  lane_views func slow setup outputs 672 pins, view minus flat median +2.5 ps, kindest +19.0 ps at u_lane3/est_evt_pi[19], most pessimistic -4.2 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.4 ps, kindest +22.8 ps at u_lane3/est_evt_pi[19], most pessimistic -2.3 ps
  lane_views func fast FAIL u_lane2/est_evt_pi[17] setup: view 5.5346 ns, flat 5.5130 ns, 21.5 ps kinder
  lane_views func fast FAIL u_lane2/est_evt_pi[19] setup: view 5.4708 ns, flat 5.4482 ns, 22.6 ps kinder
  lane_views func fast FAIL u_lane3/est_evt_pi[19] setup: view 5.4181 ns, flat 5.3952 ns, 22.8 ps kinder
  electromigration corr_lane VDD worst 9.8%, VSS 10.7%; anticosti VDD worst 49.9%, VSS 49.8% of the limit
  utilization start chip_pct 51.7, lane_pct 62.1; final chip_pct 62.2, lane_pct 73.5

Every own check of the frozen pair passed but the lane views, which pass at
the slow corner in both modes (kindest +19.0 ps) and miss at the fast corner
on the same three ``est_evt_pi`` pins as run 7 continued, by 1.5 to 2.8 ps
(shift mode the same). The clock tree is within its budgets (physical skew
0.331 ns of 0.35 ns), the reset simulation passes at both levels, the scan
flush passes on the lane's chain of 2,356 flops and the chip's four chains
(3,656 and 3,655 flops), and the routing layers check finds nothing above
TopMetal1 at either level. The strict antenna deck reported no item on any
of the four GDS. ``signoff run --release`` was run on the two lane
configurations in the run's clone at 5a660cf, beside the chip's stages, once
their own sign-off runs had passed; both passed (28 and 31 checks). The
clone was moved afterwards to 479ca44 and then cb275b0 (records and the chip
ECO's goal; no flow file changed) while the own checks were still running.

Own checks of the late change's pair (late 16, chip late 7): clock tree
(insertion 2.879 ns, skew 0.522 ns, physical skew 0.334 ns), flat timing
(setup +0.095 ns, the lane ECO's own path; hold +0.075 ns) and the reset
simulation, scan flush, utilization, electromigration and routing layers
passed; the lane views passed at the slow corner (kindest
+18.5 ps) and missed at the fast corner on one pin,
``u_lane2/est_evt_pi[17]``, 21.5 ps kinder in func and 21.4 ps in shift.

After the run, the chip ECO's goal was set from top 30's own count, 1,247
of 41,592 cells (cb275b0), since release 1.2 freezes this chip; the run's
sign-off of ``anticosti_eco`` had judged the goal of release 1.1's chip
(1,253). ``signoff run signoff/anticosti_eco.toml --only
frozen,placement,goals`` at cb275b0 on run 8's databases passed the frozen
and placement checks and the goal (``cells_moved`` 0, at most 1,247); its
throughput goal read no figure, since that partial run has no bench, and
the full run's bench had passed it.

Run 9 (1d1a117, continued at 7d51270)
-------------------------------------

Run 8's three fast-corner misses of the lane views came from the lane's own
wire between each output buffer and its pin (40 to 94 ohm), which a view
leaves out of the wire that the chip's load sees; the view read an output
kinder the larger that resistance times the top wire's capacitance
(anticosti_lane_views.rst, section The lane pin wire and the chip's buffers
at the lane pins). The chip's placement stage now puts an
``sg13g2_buf_8`` beside every lane output pin whose loads lie over 100 um
away (339 pins), so that each such pin drives only a short wire.

A trial took run 8's resized placement (same synthesis and floorplan) with
the buffers through the tree stage, global route (no overflow; -0.552 ns
after its repair, against -0.336 ns on run 8), detailed route (no
violation) and the chip's ECO stage (-0.613 ns after its last pass, against
-0.299 ns), beside the run below; its placement is not the run's, for the
reason that follows.

Release run 9 started at 21:05 from an empty build folder at 1d1a117. The
lane (lane 18) and the late change's lane (late 17) rebuilt lane 17 and late
16 exactly, and both signed off (SIGNOFF PASS, 27 and 30 checks) with the
same figures. When the chip had reached its ECO stage, its ``eco before``
slack (-0.354 ns) differed from the trial's on the same inputs (-0.266 ns):
the buffers' stage took the lanes in the order of their object handles,
which change from session to session, so that the packing order and the
database changed from run to run. The run was stopped at 22:28, the order
fixed (7d51270: by name; two sessions then wrote the same database), the
clone moved to 7d51270 and the chip's results from detailed placement on
deleted, and ``make signoff`` continued at 22:31 in the same build folder;
the chip's synthesis, floorplan and placement up to repair are the empty
build's, unchanged by the fix. The continued run ended at 01:44.

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS (27 checks)         setup +0.351 ns, hold +0.093 ns (lane 17's)
(lane 18)
``corr_lane_eco``   SIGNOFF PASS (30 checks)         setup +0.095 ns, hold +0.107 ns, 61 of 727
(late 17)                                            cells moved (late 16's)
``anticosti``       SIGNOFF FAIL (26 passed;         setup +0.209 ns (slow), hold +0.079 ns
(top 31)            failed: grid, ir; open:          (fast), port skew 0.944 ns, clock slew
                    routing)                         113.5 ps, power 101.2 mW, 42,300 placed
                                                     cells
``anticosti_eco``   SIGNOFF FAIL (27 passed;         the same, 0 cells moved
(chip late 8)       failed: grid, ir; open:
                    routing)
==================  ===============================  ==========================================

The chip failed two checks, on one cause::

  FAIL  grid  fail pins: 678 supply pins are on no net of their kind (global_connect ties cells that were added late): lane_pin_buffer_33818125/VDD, ...
  ERROR ir    error run: the current of lane_pin_buffer_33818125, lane_pin_buffer_33718124, lane_pin_buffer_33618123 and 336 more cannot be counted, since their supply pins are on no supply net

The stage made each buffer dont_touch before its ``global_connect``, which
leaves a dont_touch cell's supply pins on no net. The buffers sit on the
rows' rails, so the layout joins them (LVS and DRC passed); only the
database lacks the connection. cff212f connects them before the buffers are
made dont_touch, and the stage now stops if any buffer's supply pin is on no
net (seen to stop with the old order on run 8's placement, FLW-0912). That
fix has not been through a run. As a probe, not a flow stage, top 31's final
database with the supply pins of its 339 dont_touch cells connected by
``global_connect`` (no shape changed) was given to ``signoff run --only
grid,ir``: grid passed 11 of 11 items and IR passed (VDD 0.27%, VSS 0.24%;
that partial run has no power check, so the figure is not comparable with a
full run's 0.59%).

Every other sign-off check of the chip passed, at +0.209 ns setup and
+0.079 ns hold, and its clock slew fell to 113.5 ps (run 8: 138.7 ps), on a
register of the host clock's read synchronizer. Setup is 20 ps below run 8's
and 11 ps below release 1.1's; the port skew in shift mode rose to 0.944 ns
(limit 1.2 ns) on ``u_capture.pin_l1[3]``.

Own checks of the frozen pair::

  lane_views func slow setup outputs 672 pins, view minus flat median +2.0 ps, kindest +3.3 ps at u_lane1/est_evt_pq[31], most pessimistic +1.7 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.1 ps, kindest +1.2 ps at u_lane0/est_evt_pi[7], most pessimistic -0.8 ps
  lane_views func fast hold outputs 672 pins, view minus flat median -0.1 ps, kindest +0.8 ps at u_lane3/est_rd_data[15], most pessimistic -1.1 ps
  clock_tree func slow insertion_ns 2.864, skew_ns 0.545 over 13970 sinks, physical_skew_ns 0.361 (budget 0.35)
  clock_tree func fast skew_ns 0.254, physical_skew_ns 0.172
  flat_timing func slow setup_slack_ns 0.209; func and shift fast hold_slack_ns 0.079
  electromigration corr_lane VDD worst 9.8%, VSS 10.7%; anticosti VDD worst 49.9%, VSS 49.8% of the limit
  utilization start chip_pct 51.7, lane_pct 62.1; final chip_pct 62.5, lane_pct 73.5

The lane views passed in both modes and at both corners: every lane output
within 3.3 ps of flat timing both ways, every input within 5.8 ps kinder and
7.2 ps more pessimistic (anticosti_lane_views.rst). The clock tree check,
flat timing, the reset simulation of both levels, the scan flush (lane chain
of 2,356 flops, chip chains of 3,656 and 3,655), utilization,
electromigration and the routing layers passed; the strict antenna deck
reported no item on the four GDS. The electromigration check reads the
chip's power, in which the 339 buffers carried no supply current. The
chip's skew (0.545 ns) leaves 0.055 ns of the 0.6 ns limit and its physical
skew is 11 ps over the plan's budget of 0.35 ns, both worse than run 8's
(0.519 and 0.331 ns).
Own checks of the late change's pair (late 17, chip late 8): the lane views
passed in both modes and at both corners (outputs: kindest +3.2 ps slow,
+1.2 ps fast; inputs at most 6.0 ps kinder), as did the clock tree
(insertion 2.868 ns, skew 0.550 ns, physical skew 0.365 ns) and flat timing
(setup +0.095 ns, the lane ECO's own path; hold +0.079 ns). The reset simulation, scan flush,
utilization, electromigration and routing layers passed on that pair too.
``make signoff`` listed two failed steps, the two chip configurations'
sign-off runs; every own check of both pairs passed.

Before run 10: the chip's setup and skew on run 9
--------------------------------------------------

Run 9's chip read two figures below release 1.1's: setup +0.209 ns (release
1.1: +0.220 ns) and skew 0.545 ns (0.511 ns), with a physical skew of
0.361 ns over the 0.35 ns budget of the clock budget table. Both were traced
on run 9's databases (clone ``rel18``, build folder of run 9).

Setup. The worst path, ``u_est.u_multiplier_a.partial_middle[0]`` to
``u_est.a_product[6]``, ends on a gate with no larger size driving a long
wire to the register::

     1   54.0097    0.7311    0.6311    9.0263 ^ _41576_/Y (sg13g2_a22oi_1)
                    0.7311    0.0067    9.0330 ^ u_est.a_product[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                             -0.5199    9.2417   library setup time
                                        0.2088   slack (MET)

The slow input slew alone costs the register 0.52 ns of setup time. The
sign-off ECO stage read the chip at +0.209 ns before its first pass, which
lay above its 0.2 ns margin, so that neither its sizing nor its slow-driver
step (from 0.8 ns of slew) touched the path; its log reads
``signoff eco: 0 slow logic drivers on short paths buffered`` and no sizing
round. Two trials on run 9's database ran the stage's four passes:

==============================================  =============================
Trial (stage's four passes on run 9's chip)     Next extraction, func slow
==============================================  =============================
margin 0.25 ns, slow drivers from 0.8 ns        +0.226 ns (sizing only)
margin 0.25 ns, slow drivers from 0.7 ns        +0.295 ns (``_41576_``
                                                buffered, then sizing); hold
                                                +0.079 ns unchanged
==============================================  =============================

The second is in the flow (83f377e): the margin lies above release 1.1's
+0.220 ns, which later releases keep.

Skew. The earliest sinks were registers that the tree builder hangs on an
inner net of core_clk's tree, beside the buffers of the next level, and so
clocked a level before any register on a leaf net (early arrival at the slow
corner with sign-off's derates)::

  run 8 (top 30)  u_tx_fifo.wr_bin[0]  2.293 ns on clknet_4_11_0_clock_registers_north_2_out (earliest 2.276, a leaf register)
  run 9 (top 31)  u_tx_fifo.wr_bin[0]  2.237 ns on clknet_4_11_0_clock_registers_north_2_out (the earliest)
                  u_est.ref_wdata[15]  2.239 ns on clknet_4_6_0_clock_registers_north_2_out
                  u_est.a_tap_operation[1]  2.264 ns on clknet_4_3_0_clock_registers_north_2_out

The same four registers hang on inner nets of the north branch in both runs;
on run 9 that branch came 0.05 ns earlier, and they set the skew. The
sign-off ECO stage now moves, in func mode, each register on an inner net
that is clocked before every register on a leaf net to the nearest buffer
on its net with room under the fanout limit, where the paths that it
launches keep the stage's margin (be72ada). On run 9's chip after the
second trial above, one more func pass moved seven registers, each 0.04 to
0.06 ns later at the fast corner, and the earliest register came to 1.016 ns
instead of 0.988 ns at the fast corner (``u_queue.select[0]``, whose leaf
buffers have no room); setup and hold did not change, and the changed nets
routed without a violation.

Insertion. Run 9's latest sink (2.864 ns, a lane register) is 25 ps later
than release 1.1's (2.839 ns, a top register). The budget table's session
(runs/anticosti_clock_budget.rst), run on run 9's sign-off netlists and
SPEF, splits it:

===============================  ==============  ==============  =========
Term (slow, sign-off derates)    top 24 (1.1)    top 31 (run 9)  budget
===============================  ==============  ==============  =========
pad and input buffer             0.191 ns        0.191 ns        0.25 ns
trunk to the crossing            0.694 ns        0.717 ns        0.75 ns
crossing to the lane pins        0.698-0.711 ns  0.713-0.732 ns  0.75 ns
inside the lanes, latest sink    1.219 ns        1.224 ns        1.25 ns
latest sink                      2.839 ns        2.864 ns        3.0 ns
===============================  ==============  ==============  =========

The trunk's last buffer (``clock_trunk_4``) drives 144 fF in run 9 and the
crossing follows the latest group of the top's tree, to which the lanes'
branch is delayed; every term is inside its budget, and the sum keeps
0.636 ns of the 3.5 ns limit against release 1.1's 0.661 ns. No change was
made for it.

Two runs were started and stopped before run 10, neither a release run:
one at b447320 (cff212f's flow) at 02:24, stopped at 02:44 in the lane's
stages once the setup cause above was found, and one at 83f377e at 02:45,
stopped at 02:58 in the lane's stages once the skew cause was found.

Run 10 (be72ada)
----------------

Release run 10 started at 02:58 from an empty build folder at be72ada, and
ran without a stop until 07:27 (4 h 29 min); ``make signoff`` ended with
exit status 0 and listed no failed step. It
built the lane (lane 19) and the late change's lane (late 18), the chip (top
32) on lane 19's views with the lane pin buffers (their supply pins now
connected) and both sign-off ECO changes above, and the chip on late 18's
views (chip late 9), and ran ``signoff run --record`` on all four
configurations:

==================  ===============================  ==========================================
Configuration       Verdict                          Figures
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS (27 checks);        setup +0.351 ns (slow), hold +0.093 ns
(lane 19)           ``--release`` PASS (28)          (fast), IR 0.08%, clock slew 50.0 ps,
                                                     mutants 100% and 90% (control); lane 17's
``corr_lane_eco``   SIGNOFF PASS (30 checks);        setup +0.095 ns, hold +0.107 ns, 61 of 727
(late 18)           ``--release`` PASS (31)          standard cells moved (late 16's)
``anticosti``       SIGNOFF OPEN (28 passed)         setup +0.306 ns (slow, func:
(top 32)                                             ``u_est.u_ring.first_b[32]``), hold
                                                     +0.070 ns (fast, both modes), port skew
                                                     0.698 ns (shift), clock slew 111.2 ps,
                                                     power 101.2 mW, IR 0.59%, 42,313 placed
                                                     cells
``anticosti_eco``   SIGNOFF OPEN (29 passed)         the same figures, 0 cells moved (at most
(chip late 9)                                        1,247, the goal then committed)
==================  ===============================  ==========================================

Both chip configurations are open on the routing check's tool row alone,
tried again in this run: the same 42 pad nets on TopMetal2 (``core_clk`` at
2686, 2685 um first). The lane pin buffers' supply pins are on their nets
(grid 11 of 11 items, IR 0.59%, as top 30's).

The chip differs from run 9's from its detailed placement on, since the
lane pin buffers' supplies are now connected before the buffers are made
dont_touch; the eco variant left it at -0.300 ns by its own extraction (run
9: +0.281 ns), and the sign-off ECO stage's first pass read -0.579 ns on
sign-off's parasitics through the four slow logic drivers of release run 7
(``_31295_``, ``_31312_``, ``_29616_``, ``_31316_``, 1.14 to 1.55 ns of
slew), buffered them, sized to +0.251 ns, and moved ten early registers to a
leaf; its second func pass read +0.306 ns on the new extraction and changed
nothing, and sign-off reads +0.306 ns (worst path
``u_est.u_ring.first_b[32]``), above release 1.1's +0.220 ns. Hold is
+0.070 ns at the fast corner in both modes (release 1.1: +0.060 ns).

Own checks of the frozen pair::

  clock_tree func slow insertion_ns 2.866 at u_est.grad_refl[15], earliest_ns 2.273 at u_queue.select[0], skew_ns 0.513 over 13970 sinks, physical_skew_ns 0.326 (budget 0.35)
  clock_tree func fast skew_ns 0.247, physical_skew_ns 0.161
  flat_timing func slow setup_slack_ns 0.306; func and shift fast hold_slack_ns 0.070
  lane_views func slow setup outputs 672 pins, view minus flat median +2.3 ps, kindest +3.4 ps at u_lane0/est_evt_epoch[3], most pessimistic +1.8 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.1 ps, kindest +1.4 ps at u_lane0/est_evt_epoch[3], most pessimistic -0.5 ps
  lane_views func slow hold inputs 840 pins, view minus flat median -1.8 ps, kindest +5.7 ps at u_lane3/est_rd_addr[3], most pessimistic -5.3 ps
  lane_views func slow setup inputs 840 pins, view minus flat median +0.6 ps, kindest +5.2 ps at u_lane3/blk_epoch[8], most pessimistic -6.4 ps
  electromigration corr_lane VDD worst 9.8%, VSS 10.7%; anticosti VDD worst 49.9%, VSS 49.8% of the limit
  utilization start chip_pct 51.7, lane_pct 62.1; final chip_pct 62.5, lane_pct 73.5
  scan_flush chip chains of 3,656, 3,655, 3,655 and 3,655 flops, 256 bits compared each, wrong 0, unknown 0

Every own check of the frozen pair passed. The lane views passed in both
modes and at both corners: every lane output within 3.6 ps of flat timing
(shift slow, the kindest), every input within 5.7 ps kinder and 6.4 ps more
pessimistic, where run 8 read three outputs 21.5 to 22.8 ps kinder. The
four ``scan_in`` pins in func and the four ``rst_n`` pins in shift are
listed as waived with both figures, as before. The clock tree is back within
the budget table (skew 0.513 of 0.54 ns, physical skew 0.326 of 0.35 ns);
the earliest sink is ``u_queue.select[0]``, which the stage could not move
since the leaf buffers on its net are full, and the latest a register of
the estimator's jacobian gate (2.866 ns). Against release 1.1 (top 24) the
tree keeps 0.634 ns of the insertion limit (0.661 ns) and 0.087 ns of the
skew limit (0.089 ns). The reset simulation passed at both levels, the scan
flush on the lane's chain of 2,356 flops and the chip's four chains, and the
routing layers check found nothing above TopMetal1 at either level. The
strict antenna deck reported no item on any of the four GDS (lane 19, late
18, top 32, chip late 9).

``signoff run --release`` passed on both lane configurations in the run's
clone once their sign-off runs had passed (28 and 31 checks). After the run
the chip ECO's goal was set from top 32's count, 1,269 of 42,313 cells
(8d0045f); ``signoff run signoff/anticosti_eco.toml --only
frozen,placement,goals`` at 8d0045f on run 10's databases passed the frozen
and placement checks and the goal (``cells_moved`` 0, at most 1,269); its
throughput goal reads no figure, since that partial run has no bench, and
the full run's bench had passed it.

Own checks of the late change's pair (late 18, chip late 9): the lane views
passed in both modes and at both corners (outputs: kindest +3.5 ps at
``u_lane0/est_evt_epoch[3]``, shift slow; inputs at most 5.3 ps kinder and
6.2 ps more pessimistic), as did the clock tree (insertion 2.866 ns, skew
0.513 ns, physical skew 0.326 ns), flat timing (setup +0.095 ns, the lane
ECO's own path; hold +0.070 ns), the reset simulation, scan flush,
utilization (final 62.6% and 73.7%), electromigration (chip 49.9% and
49.8%, lane 9.7% and 10.7% of the limit) and routing layers.

Clock slew and the routing tool row
-----------------------------------

The chip's clock slew at the typical corner rose from release 1.1's 94.5 ps
to 133.0 ps on top 26 and 134.1 ps on top 28, under the 150 ps limit. On top
26 the pin is ``u_capture.sample_index[21]`` on the sample clock: its leaf
net ``clknet_3_1_0_sample_clock`` has eight sinks spread over a 415 x 582 um
box, and the pin lies 514 um from the net's ``sg13g2_buf_16``. On top 28 it
is ``u_capture.pack_l1[54]``, also on the sample clock, and on top 29 the host
clock's ``u_rx_fifo.storage`` registers (141.6 ps, one moved by the sign-off
ECO stage to a nearer leaf, leaving 138.7 ps). The sample and host clock
trees are the stock tree builder's, clustered by eight under the kit's fanout
limit over registers that placement spreads across the die, so their leaf
nets are long. Not changed in this release; the sign-off ECO stage moves a
register clock pin over 140 ps to a nearer leaf. On run 9's chip (top 31)
the clock slew is 113.5 ps, at
``u_rx_fifo.g_sync[6].u_rd_gray.stage1`` on the host clock, with the same
trees; what lowered it has not been traced.

The routing check's tool row was tried again on top 26 with
``signoff run --only routing`` (signoff 1.6d, the version that the rows
were first seen with), as the tool's notes ask for every tool row: the same
42 pad nets on TopMetal2, and the row stands. It was tried once more on top
30 (release run 8's databases, ``--only routing``, signoff 1.6d), after the
tool's notes asked again for every tool row to be tried: the same 42 nets
(``core_clk`` on TopMetal2 at 2686, 2685 um first), so the row stands; run
9's own sign-off runs read the same.

Open after these runs
---------------------

* The routing check's tool row, at both chip configurations (tried again in
  run 10).
* The clock tree keeps less of its limits than release 1.1's: insertion
  2.866 ns (0.634 ns of margin against 0.661 ns) and skew 0.513 ns (0.087
  against 0.089 ns), within the budget table. The earliest sink,
  ``u_queue.select[0]``, hangs on an inner net whose leaf buffers are full;
  the insertion is later in the trunk's last stage and in the crossing.
  Attempts on the skew so far: the lanes' branch delayed to the latest group
  (0bdeea1, release 1.1) and the early registers moved to a leaf (be72ada).
* The late change's lane setup (+0.095 ns against release 1.1's +0.204 ns).
* The chip's clock slew (111.2 ps against release 1.1's 94.5 ps), on the
  sample and host clock trees' leaf nets.
