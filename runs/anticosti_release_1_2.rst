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

What the next release run needs
-------------------------------

* The main line as it stands (SRAM diodes, the tree stage fix, scalar clock
  tree arcs), from an empty build folder.
* The late change's frozen list taken again from the ECO's own lists on the
  new frozen lane, and its setup repair looked at again.
* The lane's setup back to release 1.1's +0.244 ns, the chip's hold to
  +0.060 ns, and the clock slew traced.
* The lane views' output arcs on long wires (anticosti_lane_views.rst).
