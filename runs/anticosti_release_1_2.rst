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
free row than the legalizer reaches. Release run 3 had happened not to
buffer those nets that far out. The fix (a42bfa6) moves such a buffer to the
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
