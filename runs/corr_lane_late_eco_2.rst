Late change on the lane's own clock tree, layout ECO with an incremental route
============================================================================

Run late 9 takes the late change with the step's sticky lowest bit (design
review, R23) into lane 9 and signs it off with ``signoff run
signoff/corr_lane_eco.toml -j 3 --out build/signoff/corr_lane_eco_9``. Lane 9
is the lane of ``make lane-final lane-views`` from an empty build at 689d1db,
whose own sign-off reads setup +0.244 ns and hold +0.081 ns. Its flow work
folder and views were copied into the run's build folder, and their
timestamps were set in flow order, so that ``make -n eco-lane-start`` and
``make -n`` on the lane's views name no stage of the lane. The patch, the
cone script, the ECO scripts and the configuration are those of this
record's commit. The flow ran with four threads.

Sign-off passed every check but ``record``::

  PASS  frozen       6 of 6 items passed, 57 s
  PASS  equiv        6 of 6 items passed, 92 s
  PASS  slack        42 of 42 items passed, 131 s
  PASS  rtl          6 of 6 items passed, 885 s
  PASS  gatesim      22 of 22 items passed, 998 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       6 of 6 items passed, 176 s
  FAIL  record       14 of 17 items passed, 0 s
        fail cell_area_um2: 3.4504e+05, recorded as 3.6461e+05 (within 7.29e+03)
        fail power_mw: 15.91, recorded as 23.223 (within 0.464)
        fail setup_slack_ns: 0.20364, recorded as 0.043605 (within 0.146)
  SIGNOFF FAIL corr_lane-eco (not signed off): 30 passed; failed: record; not applicable: lock, rebuilt, levels

The record check compares with the figures of release 1.0 in
runs/signoff.csv, taken on lane 7 with its old clock tree, and lane 9's own
sign-off fails it the same way (setup +0.2439 against +0.067933, power
15.891 against 23.229 mW). That file records full runs, so the rows stay
until the release run records them with ``make signoff --record``.

Cause
-----

Runs late 6 and late 7 (Late change, layout ECO of the lane) lost every
gain of the second repair in the route that followed it, because that route
destroyed every signal wire of the lane and routed it again. Late 8 tried an
incremental route and stopped on the router's own wires::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(859.68, 429.24) end=(851.52, 429.66), layer Metal3 on net cfg_ready

The same error was traced at the chip to ``extract_parasitics``, which orders
a database's wires again. Late 8's session had extracted the database before
routing it, which the chip's sign-off ECO stage never does (Chip sign-off ECO
stage).

Fix
---

The second repair is split in two sessions. The first reads the routed
database of the edit's session (``5_4_late_routed.odb``) and extracts it
with the chip's ``flow/anticosti/signoff_eco_parasitics.tcl``, which sets
the technology LEF's cut resistances and writes one SPEF a corner with
sign-off's capacitance scale (1.12 slow, 0.88 fast). The second,
``flow/corr_lane/late_change_repair.tcl``, reads the same database and those
SPEF files, opens an incremental global route, sizes up cells on the failing
paths with the SPEF read again after each round, tries buffers only if
sizing stalls short of 0 ns, legalizes the changed cells with every other
cell locked, closes the incremental global route and runs the detailed
router. The resizer drops the wires of a resized cell's nets by itself while
the incremental route is open, so those nets are the only ones without a
wire::

  late change routed: setup -0.062 ns (TNS -0.090), hold slow 0.255 ns, hold fast 0.043 ns
  late change sizing round 1 (13 cells): setup 0.171 ns (TNS 0.000), hold slow 0.255 ns, hold fast 0.043 ns
  late change sizing round 2 (3 cells): setup 0.216 ns (TNS 0.000), hold slow 0.255 ns, hold fast 0.043 ns
  late change: 0 wires destroyed, 41 nets without a wire
  late change after: setup 0.204 ns (TNS 0.000), hold slow 0.255 ns, hold fast 0.092 ns

The detailed router left 48 violations after its first pass and none after
its fourth, in 1 min 11 s, and no antenna was found. Sign-off read the update path at
+0.2036 ns (``u_shape.slot[1]`` to ``u_shape.word_smooth[62]``), the same
as the repair session. The last figure of the session comes from its own
extraction after the database is written, scaled by 1.12 at both corners,
so its fast-corner hold (+0.092 ns) is not sign-off's (+0.0433 ns). The
repair's figures read the fast corner at 0.88 and agree with sign-off.

The first session, the edit, is unchanged. It ran with the procedure file
before the detailed route was split out of ``late_route``, which differs
only in the names of its report files. The cone script's output equals late
6's (34 nets taken over, 253 cells copied, the leaf ``_01298_`` refused).

.. list-table::
   :header-rows: 1

   * - Figure
     - Late 6 (lane 7)
     - Late 9 (lane 9)
   * - nets taken over, cells copied, after mapping
     - 34, 253, 196
     - 34, 253, 196
   * - cells added, spares used, cells removed (edit)
     - 196, 18, 45
     - 196, 18, 45
   * - setup after the edit, placement estimate (ns)
     - -0.363
     - -0.159
   * - setup after the first repair (ns)
     - +0.183
     - +0.301
   * - setup after the first route, scaled extraction (ns)
     - -0.035
     - -0.062
   * - second repair
     - 7 cells, full route of 23,818 nets
     - 16 resizes of 15 cells, route of 41 nets
   * - setup after the second repair, its own timing (ns)
     - +0.107
     - +0.216
   * - setup at the end of the flow (ns)
     - +0.060 (unscaled)
     - +0.204 (scaled)
   * - setup, sign-off (ns)
     - -0.155
     - +0.2036
   * - hold, sign-off, fast corner (ns)
     - +0.038
     - +0.0433
   * - lane cells moved (sign-off, goal)
     - 3 of 729
     - 6 of 715
   * - lane LEF against the frozen one
     - equal
     - equal
   * - verdict
     - FAIL (slack, record)
     - FAIL (record only)

Both runs start from a signed-off lane whose flow report read the update
path with more margin on lane 9 (the lane's own tree, sign-off setup
+0.244 ns against lane 7's +0.068 ns), which accounts for the better edit.
The gain that matters is in the last three setup rows: the second repair's
figure now holds through its route and at sign-off.

The LEF written by ``make eco-lane-views`` from late 9 equals lane 9's
``views/corr_lane.lef`` byte for byte. The other sign-off figures: power
15.91 mW, IR drop 0.087% (VSS) and 0.056% (VDD), clock slew 55.1 ps, port
skew 0.037 ns, equivalence with the patched synthesis and with the RTL on
every register, 29 of 30 mutants caught, and the six faults of the change
each caught by the bench.

Run late 10: the targets as committed
-------------------------------------

Run late 10 repeats late 9 with ``make eco-synth eco-lane-layout
eco-lane-views`` on this record's commit, from the same copy of lane 9, after
late 9's results, logs and views had been moved out of the build folder. The
synthesis, edit list, both sessions of the ECO, the parasitics session and the
views ran again, the first session now with the procedure file as committed.
The final database (``6_final.odb``), its netlist, the routed database of the
first session, the lists of removed and moved cells and the slow and fast
Liberty views are byte for byte those of late 9, and the LEF again equals
lane 9's. Only the GDS files differ, in the date of their header. Its
sign-off, ``signoff run signoff/corr_lane_eco.toml -j 3 --out
build/signoff/corr_lane_eco_10``, gave late 9's verdict and figures: 30
checks passed, ``record`` failed on the same three figures, setup +0.20364 ns
and hold +0.043314 ns.

From an empty build, ``make lane-final lane-views`` builds the lane, as it
built lane 9 at 689d1db, and ``make eco-synth eco-lane-layout
eco-lane-views`` then runs the steps of late 10. ``make signoff`` runs both
before it signs off ``corr_lane_eco`` with ``--record``.

What failed or was not run
--------------------------

* ``record`` fails as above in late 9 and late 10, as it does for lane 9
  itself. The release run must record the new rows.
* The chip's ECO stage (``make eco-chip-layout``) was not run on late 9's
  views, and the chip's sign-off ECO configuration was not run.
* The lane's electromigration script was not run on late 9's database.
* The second repair needed no buffers, so its buffer round did not run in
  this record.
