Late change, the chip on the lane ECO
=====================================

The late change leaves the top's RTL as it is, and the lane's ECO keeps the
lane's outline, pins and pin order, so the chip takes the change as new lane
views (document "Anticosti-MCB late change", section Chip). Run chip late 1
is ``make eco-chip-layout`` with the flow of commit c371667 on the chip's best routed
database, top 18 (commit 1119f86), with the views of lane late 1 (commit
5c4b1c2). Both start databases were copied into a scratch build folder, and
the chip was signed off there with
``signoff run signoff/anticosti_eco.toml -j 8``, the command of
``make eco-chip-signoff`` without its record. The flow ran with eight
threads.

The lane ECO's abstract equals the frozen lane's byte for byte. Its Liberty
differs in every arc by a few tens of picoseconds, since the lane ECO routed
its signal nets again (the first input pin's setup at the slow corner went
from 0.594 to 0.623 ns). Every path through a lane pin still passes at the
flow's view, so the stage made no edit and moved no cell::

  late change func slow: setup -0.021 ns (TNS -0.021), hold 0.167 ns (TNS 0.000)
  late change func fast: setup 3.227 ns (TNS 0.000), hold 0.094 ns (TNS 0.000)
  late change func: worst max slack through the lanes 1.415 ns at u_queue.payload_store[1][326]$_DFFE_PP_/D
  late change func: worst min slack through the lanes 0.159 ns at u_hist_reader.dump_data[24]$_DFFE_PP_/D
  late change shift: worst max slack through the lanes 6.390 ns at u_lane3/rst_n
  late change: no edit, 42923 standard cells at the start, 3% of them is 1287

The setup of -0.021 ns is the start's own, inside the estimator's
multiplier. The same script on the same database with the frozen lane's
views, run alone for the table below, gives the same figure (fast-corner
setup +3.244 ns there against +3.227 ns). Figures are the flow's, on the
start's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 18, frozen lane views
     - Chip late 1, lane ECO views
   * - worst setup through the lanes, func
     - +1.390 ns
     - +1.415 ns
   * - worst setup through the lanes, shift
     - +6.691 ns
     - +6.390 ns
   * - worst hold through the lanes, both modes
     - +0.181 ns (``u_queue.req_epoch[8]``)
     - +0.159 ns (``u_hist_reader.dump_data[24]``)
   * - cells added, resized, moved
     - start
     - 0, 0, 0 (goal at most 1,287)

``make eco-chip-case`` shows the stage stopping: with a core clock of 5.5 ns
in the start's SDC, 35 paths through the lanes miss and no database is
written, and a lane LEF with one pin renamed fails the comparison.

Sign-off
--------

Chip late 1 was signed off before the configuration had pending rows of its
own, so its verdict was SIGNOFF FAIL on exactly the frozen chip's four open
checks and on the record, for which runs/signoff.csv had no row yet. Its 26
passing checks include frozen (ports, pins, pin order, outline and
placement of the start database kept), levels (the lane ECO's own run, PASS
on the same GDS and RTL), goals (no cell moved) and drc and lvs on the
finished GDS with the ECO lane inside.

Chip late 2 is the same stage in the full run at c371667, on top 19 and late
2, which rebuilt top 18 and late 1 exactly. The stage printed the same lines
as above, and ``signoff run signoff/anticosti_eco.toml --record`` gave::

  PASS  frozen       5 of 5 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        3 of 3 items passed
  OPEN  slack        38 of 39 items passed
  SIGNOFF OPEN anticosti-eco (not signed off): 27 passed; open: routing, slack, clocks, electrical; not applicable: rebuilt, faults, record

==========================  ==============================  ==============================
Check                       ``anticosti`` (top 19)           ``anticosti_eco`` (chip late 2)
==========================  ==============================  ==============================
setup, slow, func           -0.224 ns, 8 endpoints          -0.224 ns, 8 endpoints
hold, worst                 +0.034 ns                       +0.034 ns
port skew, shift            1.232 ns                        1.232 ns
clock slew, typical         158 ps                          158 ps
electrical                  14 slew, 3 capacitance pins     14 slew, 3 capacitance pins
cells moved                                                 0 of 42,923 (goal 1,287)
==========================  ==============================  ==============================

Not run on the ECO chip: the project's own checks (clock tree, flat timing,
reset simulation, scan flush, utilization, electromigration, routing layers),
which ``make signoff`` runs on the frozen levels only, and
``signoff run --release``, which cannot pass while rows are open.
