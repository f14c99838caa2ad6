Chip ECO stage, first trial
===========================

Top 13's routed database was taken through the chip's ECO stage with ``make
top-eco`` (eco variant, three threads, lane 5 views) to see the stage run and
what it repairs. Top 13 cannot close: its worst paths are nets that global
routing detoured around the crossing (Chip routing, first pass). The stage
reads ``5_route.odb`` and the base run's guides, extracts the routed wires,
repairs design rules, setup and hold, legalizes only the new and resized
cells, routes the changed nets again and writes ``6_1_fill.odb``.

Repair
------

Figures are the stage's own, on the extraction of the routed wires, and were
the same in all three trials below. Nets that
the repair creates or changes have no extracted parasitics, so the resizer
times them with wire load models (EST-0027) and the figures after repair are
optimistic for those nets.

=====================  ==================  ==================
Slow corner            before              after repair
=====================  ==================  ==================
setup WNS              -10.588 ns          -3.709 ns
setup TNS              -432.3 ns           -530.2 ns
hold WNS               -1.334 ns           +0.199 ns
=====================  ==================  ==================

=====================  ==================  ==================
Fast corner            before              after repair
=====================  ==================  ==================
setup WNS              +0.505 ns           +1.491 ns
hold WNS               -1.352 ns           -0.197 ns
hold TNS               -1284.4 ns          -0.302 ns
=====================  ==================  ==================

=====================  ==================  ==================
Violations             before              after repair
=====================  ==================  ==================
max slew               454                 235
max capacitance        105                 46
max fanout             25                  5
=====================  ==================  ==================

The figures before repair equal the flow's final report of top 13 (setup
-10.588 ns, hold -1.352 ns at the fast corner). Design repair inserted 97
buffers on 232 nets and resized 76 cells, which took setup to -4.955 ns.
Setup repair resized 282 cells and swapped pins on 155, and stalled at
-3.710 ns on ``u_est.u_normalize_divisor.lead_held[0]``. Hold repair inserted
963 buffers (1.0% of the cell area) and left -0.197 ns on the scan input of
``u_est.shape[17][15]`` (RSZ-0064). It kept the worst setup path but took the
slow corner's setup TNS from -145.9 to -530.2 ns. The chip's lane diodes were
topped up with 323 ``sg13g2_antennanp``, 284 of them at lane inputs whose
net held no diode after the repair. Legalization took 3,700 unlocked cells
and moved them 1.2 um on average and 393 um at most.

Routing
-------

The first trial read no guides. The incremental global route then had no
routes for the unchanged nets and was still in its maze rounds after 22
minutes, when it was stopped. With the base run's guides it took 28 minutes
for 4,915 nets in the second trial, and 25 minutes in the third, with the
chip's 30 rip-up rounds and the nets below added.

The detailed router stopped on the second trial when it read back wires that
the base run's detailed route had left with an extended end at lane pins,
SRAM pins and pads::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1230.72, 1132.74) end=(1254.72, 1133.58), layer Metal3 on net net17849

The DEF of the same net has the segment ``( 1230720 1132740 0 ) ( 1254720 * )``
on Metal3, which is straight, and the path before it ends at y 1133.58: the
router appears to take the end point's y from that path. Since the third trial, every net whose wire carries an extended
point has its wire destroyed and is routed again (1,323 nets beside the 5,468
changed ones, 3,704 wires in all). The third trial's detailed route showed
no DRT-1010 in the hour it ran.

That detailed route did not converge. Its first round reported no violation
at 10% and 20% of the die, then 102,925 at 30%, 195,991 at 60% and 294,113
at 80%, where it was stopped after 60 minutes (pin access and track
assignment included). The base run's first round ended with 13,605 for the
whole chip. The cause has not been found. No database was
written, so there are no routed figures after the ECO, and antenna repair,
fill, the final report and the GDS did not run.

Run times
---------

Third trial, three threads.

=============================================  ============
Step                                           Time
=============================================  ============
extraction                                     16 s
SPEF read back                                 9 s
design repair                                  11 s
setup repair                                   39 s
hold repair                                    75 s
start to incremental global route, in all      5 min
incremental global route                       25 min
detailed route, pin access                     7.3 min
detailed route, first round                    52 min, stopped past 80%
=============================================  ============

Open
----

* The ECO's detailed route does not converge on top 13: the source of the
  violations (unchanged wires against the new cells, or the rerouted nets
  at the crossing) has to be found from the router's report of a shorter
  run. Antenna rounds, fill, the final report, the GDS and the finished GDS
  of the eco variant have not run.
* Hold repair costs setup TNS at the slow corner, and a setup round after it
  has not been tried.
* The incremental global route takes 25 minutes for about 5,000 nets, most of
  the stage before detailed routing.
