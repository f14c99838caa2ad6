Lane antenna probe
==================

The strict copy of the kit's antenna deck from the sign-off tool's closing
notes (section ihp-sg13g2) reads five gates over the cumulative limit of 200
in the GDS of lane 11 (release run 2), while sign-off's antenna check and
OpenROAD's ``check_antennas`` pass it. Four of them lie inside the SRAMs. The
cause is the antenna ratio of the SRAM's own wiring, which OpenROAD leaves
out. A diode in front of each SRAM input whose own ratio exceeds 20, placed
in the lane ECO (``flow/corr_lane/sram_diodes.tcl`` at commit deea7e5), left
no SRAM gate over the limit on a rerouted copy of lane 11 and on the lane of
release run 4. That run's chip then stopped in its tree stage, and the
script was taken out of the flow again (section Release run 4).

Cause
-----

Each gate was traced in lane 11's ``6_final.gds`` with KLayout's net tracer
(GatPoly to TopMetal1, started on the flagged gate) to the SRAM pin label
that its Metal2 reaches. OpenROAD's ratio is the worst cumulative metal
ratio of its verbose report at that pin. The own ratio is the pin's
``ANTENNAMAXAREACAR`` in the SRAM LEF.

.. list-table::
   :header-rows: 1

   * - Gate (lane coordinates, um)
     - Traced to
     - OpenROAD
     - Own ratio
     - Sum
     - Deck
   * - (402.1, 78.0), u_acc
     - ``A_ADDR[5]``, net8800
     - 174.93
     - 70.25
     - 245.18
     - 245.51
   * - (379.2, 787.5), u_hist
     - ``A_ADDR[6]``, net8701
     - 172.85
     - 55.44
     - 228.29
     - 228.62
   * - (390.9, 774.0), u_hist
     - ``A_ADDR[1]``, net8705
     - 174.08
     - 39.66
     - 213.74
     - 214.08
   * - (516.5, 115.5), u_acc
     - ``A_DIN[39]``, net8739
     - 193.60
     - 9.84
     - 203.44
     - 203.77
   * - (503.7, 312.0)
     - ``hold9578/A``, acc_address[6]
     - 198.83
     - none
     - 198.83
     - 202.69

The third gate lies inside the macro beside the ``A_CLK`` and ``A_MEN`` pins,
but belongs to ``A_ADDR[1]``. The deck's Metal3 and Metal4 terms equal
OpenROAD's partial ratios on those layers (162.81 on ``A_ADDR[5]``). Its
Metal1 and Metal2 terms exceed OpenROAD's Metal2 term by the own ratio plus
0.33 to 0.34 at all four SRAM gates, and the trace finds 14.04 um2 of Metal2
inside the SRAM on ``A_ADDR[5]``, where the LEF gives an
``ANTENNAPARTIALMETALAREA`` of 13.93. The small remainder was not traced
further. The gate area is not at fault, since the deck's ratio of 0.1797 for
one 0.19 um via gives the 0.20085 um2 that the LEF states. On
``hold9578/A`` the whole difference is the delay cell's own Metal1 (3.87),
for which the cell LEF gives no area.

Two observations are not explained. ``u_acc A_ADDR[3]`` (own ratio 20.93 on
Metal3, OpenROAD 184.5) is not flagged, and neither is any ``A_BIST_*``
input, whose own ratios reach 68.9 but whose nets are tied by tie cells.

OpenROAD 26Q2's ``repair_antennas -ratio_margin 36`` was tried first. It
found the same six nets as ``check_antennas`` without a margin, and none in
the next two rounds, although several SRAM nets stood above 128. It returns
the number of diodes inserted so far, not a violation flag.

Fix
---

The router holds the wire of every net to 200, and a ratio up to about 220
may stand by the closing notes, so an input with an own ratio of 20 or less
can reach at most 220. Inputs above 20 get an ``sg13g2_antennanp`` just
outside the halo in front of the pin, after the ECO's timing repair and
before its detailed placement. In the lane these are ``A_ADDR[0,1,3..7]``,
``A_CLK`` and ``A_REN`` of both SRAMs (18 diodes). The script stops if the
SRAM LEF is missing from ``ADDITIONAL_LEFS`` or gives no ratios, and was seen
to stop in both cases (the second on a copy of the LEF without
``ANTENNAMAXAREACAR``).

Runs
----

Both runs started from a copy of lane 11's ``6_final.odb`` and ``6_final.sdc``
in a one-off OpenROAD session at four threads, through the flow's ``run``
target of ``flow/corr_lane/config.mk``. Each session extracted the wiring as
the lane ECO does (``extract_parasitics`` with the platform's rules, written
and read back as SPEF), removed the fillers, destroyed every signal wire
(23,865 nets), ran ``global_route`` and ``detailed_route`` as
``flow/corr_lane/eco.tcl`` does, repaired antennas in rounds, placed the
fillers and wrote ``6_final.odb`` and ``6_final.def``. The GDS came from the
flow's ``do-gds`` and the lane's ``finish_gds.py`` settings, and the strict
deck ran on the filled GDS.

The control kept the ECO's antenna loop with ``-ratio_margin 36``, which
changed nothing as described above. The diode run added the SRAM diodes and
kept the ECO's loop as it is. Slacks are OpenROAD's on each database with
its own extraction, not sign-off's.

.. list-table::
   :header-rows: 1

   * - 
     - Lane 11
     - Control
     - SRAM diodes
   * - ``sg13g2_antennanp``
     - 238
     - 245 (7 by repair)
     - 260 (18 SRAM, 4 by repair)
   * - antenna rounds, nets given diodes by repair
     - 
     - 3, six nets
     - 1, four nets
   * - router violations after the last route
     - 0
     - 0
     - 0
   * - ``check_antennas``
     - 0
     - 0
     - 0
   * - strict deck, gates over 200
     - 245.5, 228.6, 214.1, 203.8, 202.7
     - 225.8 (``A_ADDR[6]``), 214.5 (``A_ADDR[1]``), 202.7
     - 202.7 (``hold9578/A``)
   * - setup, slow (ns)
     - 0.483
     - 0.573
     - 0.639
   * - setup, fast (ns)
     - 3.220
     - 3.218
     - 3.214
   * - hold, slow (ns)
     - 0.243
     - 0.231
     - 0.268
   * - hold, fast (ns)
     - 0.094
     - 0.088
     - 0.098

The control shows that a fresh route of lane 11 under the present ECO keeps
two SRAM sites, so the fix and not the new route cleared them. The
remaining 202.7 on ``hold9578/A`` is within the 220 that may stand.

``signoff run signoff/corr_lane.toml`` on the diode run's database and filled
GDS passed every check that it was given, in two runs (``--only
antenna,drc,slack,electrical,clocks`` and ``--only lvs,routing,placement``). Its
slacks against lane 11's release sign-off are below. The fast corner's hold
lost 13 ps at sign-off, where OpenROAD's own extraction read 4 ps more. The
control was not signed off, so the share of the new route and of the
diodes was not separated.

.. list-table::
   :header-rows: 1

   * - Sign-off, mode func (ns)
     - Lane 11
     - SRAM diodes
   * - setup, slow
     - 0.244
     - 0.414
   * - setup, fast
     - 3.205
     - 3.198
   * - hold, slow
     - 0.283
     - 0.267
   * - hold, fast
     - 0.081
     - 0.068
   * - clock skew
     - 0.096
     - 0.093

Release run 4
-------------

Release run 4 was one ``make signoff`` from an empty build folder at
d5e09c5, which held the script and the bench's ``fullscale`` run. Its lane
ECO placed the 18 diodes, and lane 13 passed sign-off (27 checks). Against
lane 12 (release run 3) the lane gained 18 placed cells and 98 um2 of cell
area, and its fast-corner hold fell from +0.081 ns to +0.020 ns::

  sram diodes: 18 inputs with an own antenna ratio above 20

.. list-table::
   :header-rows: 1

   * - Sign-off, mode func (ns)
     - Lane 12
     - Lane 13
   * - setup, slow
     - +0.244
     - +0.236
   * - hold, slow
     - +0.283
     - +0.229
   * - hold, fast
     - +0.081
     - +0.020
   * - clock skew
     - 0.096
     - 0.078

The strict deck on lane 13's filled GDS (3 min) found no SRAM gate over 200.
Two gates stand just over it, both under 220: ``hold9578/A`` at 202.7 and
``u_acc`` ``A_DIN[39]`` at 202.0, whose own ratio of 9.84 gets no diode.

The chip then stopped in its tree stage. With the lane's new views the tree
stage's hold repair inserted 372 buffers (395 in release run 3), and
detailed placement could not place one of them::

  [INFO RSZ-0032] Inserted 372 hold buffers.
  [INFO DPL-0035]  hold18237
  [ERROR DPL-0036] Detailed placement failed.

The cause of that placement failure was not traced. The script was taken
out of the lane flow so that the main line builds release run 3's layout
again, and stays here for the next release, together with the lane's lost
hold margin.

Not run
-------

The probe itself ran neither the full lane flow nor its ECO from
``5_route.odb``; release run 4 did, up to the chip's tree stage. The probe placed the diodes
on lane 11's final placement, which already holds the ECO's buffers, rather
than inside the ECO. The diode on ``A_CLK`` loads the SRAM's clock net, which
only the timing above has seen. Sign-off's other checks and the release bars
were not run on the probe.

Release 1.2
-----------

The SRAM diodes are back in the lane flow, and both losses of release run 4
were traced to their cause. The chip's tree stage had placed a hold buffer
where no row could take it, and the lane's fast-corner hold had lost its
margin on the SRAM inputs. Every run below was made in one build folder.
OpenROAD ran on four threads, except for the repeats of top 25's tree stage
and the second ECO trial (two) and the chip's last tree stage (three), and
KLayout ran on one.

Chip tree stage
~~~~~~~~~~~~~~~

The stop was first repeated from copies of top 25's ``3_place.odb`` and lane
13's views, with a copy of the tree stage's hook that wrote the database just
ahead of its last ``detailed_placement``::

  [INFO RSZ-0032] Inserted 372 hold buffers.
  [INFO DPL-0035]  hold18237
  [ERROR DPL-0036] Detailed placement failed.

Hold repair puts its buffer halfway between driver and load. ``hold18237``
delays ``pin_sample_l1_i[3]``, the net from the west pad
``u_pad_sample_l1_i_3`` to its register ``u_capture.pin_l1[7]``, which is
placed at the band's west end at (408.00, 1534.68) um. The buffer stood at
(362.35, 1973.89) um, in the hard placement blockage of the west core margin
(x 350.40 to 370.56 um, y 1546.02 to 2438.10 um) beside ``u_lane2``. The row
pieces in the margin lie wholly under that blockage. The nearest free site
was 114 rows down in the band's top row, or 1,817 sites east beyond
``u_lane2``, while the hook's ``detailed_placement`` reaches 100 rows and 500
sites.

Sixteen west pad nets got hold buffers in top 25, at heights from 868.9 to
1973.9 um: five in the blockage, four beyond the core's edge and seven over a
lane. The highest that was still placed, on ``pin_sample_l1_i[2]`` at
1920.39 um, lay 100 rows above the band's top row. Release run 3 buffered 14
of these nets and not the two ``[3]`` nets, whose pads lie furthest from the
band.
Lane 13 changed the chip's timing and not its outline, since its LEF was the
same as lane 12's.

The hook now moves every new hold buffer that stands beyond the core, in a
hard blockage or over a lane or macro to the input of the register at the end
of its chain, before the last ``detailed_placement``. On the same copies the
stage then legalized all 372 buffers, the largest move being 26.5 um::

  hold buffer hold18237 moved from (362.35, 1973.89) to (410.33, 1536.80) um, at u_capture.pin_l1\[7\]$_DFF_P_/D
  hold buffers: 25 moved off the margin, the lanes and the macros

The other nine of the 25 stood over ``u_sbuf_l2`` in front of its data inputs.

Lane hold
~~~~~~~~~

The paths that lost margin were timed in OpenROAD on each run's sign-off
database and fast-corner SPEF with the lane's constraints (mode func). All of
them end at SRAM inputs, most at ``u_acc``'s data inputs.

.. list-table::
   :header-rows: 1

   * - Fast corner (ns)
     - Lane 12
     - Lane 13
   * - hold, ``acc_wdata[1]`` to ``u_acc`` ``A_DIN[1]``
     - +0.104
     - +0.020
   * - hold, ``acc_wdata[17]`` to ``u_acc`` ``A_DIN[17]``
     - +0.250
     - +0.181
   * - hold, ``acc_wdata[8]`` to ``u_acc`` ``A_DIN[8]``
     - +0.279
     - +0.219
   * - hold, ``acc_wdata[33]`` to ``u_acc`` ``A_DIN[33]``
     - +0.132
     - +0.088
   * - hold, ``u_hist`` ``A_ADDR[7]``
     - +0.172
     - +0.132
   * - hold, ``acc_wdata[41]`` to ``u_acc`` ``A_DIN[41]``
     - +0.081
     - +0.057
   * - clock arrival, ``u_acc`` ``A_CLK``
     - 0.525
     - 0.530
   * - clock arrival, ``u_hist`` ``A_CLK``
     - 0.524
     - 0.526

The diode on ``A_CLK`` made the SRAM's leaf net one load heavier (33.5 to
35.8 fF on ``u_acc``) and clocked the SRAM 4.6 ps later on ``u_acc`` and 2.7
ps on ``u_hist``. That is a small part of the loss. The rest came from the
ECO, which repairs hold on the wires of ``5_route.odb`` with 0.1 ns in hand
and then routes every net again. In lane 12 the 600 um wire of
``acc_wdata[1]`` between ``place8774`` and ``place8773`` carried two diodes of
the router's antenna repair and read 148.9 fF, against 106.2 fF in lane 13
without them. The SRAM's hold time also grows as the data edge gets sharper.

The lane flow changed in four places:

- The diode on ``A_CLK`` goes in as soon as the lane's tree is built, so that
  the tree's balance and every repair see it. A clock net is never split by
  repair.
- The other diodes go in after the ECO's hold repair, as in lane 13. A trial
  that placed all of them with the tree left 118 of 152 behind repair
  buffers, and the strict deck then read 224.5 and 222.5 inside ``u_hist``.
  The ECO now stops if an SRAM input ends without a diode on its net. That
  check failed on the trial's database (116 inputs) and passes on the new
  lane.
- Hold repair in the ECO keeps 0.1 ns more on the SRAM inputs, as hold
  uncertainty on their clock pins during the repair.
- Each diode goes in the first row beyond the halo that runs in front of its
  pin. A trial that took the nearest row beyond the macro's edge, which runs
  only beside the macro, put the diodes up to 807 um from their pins.
  Sign-off then read 96 SRAM inputs over their slew limit, the worst
  ``u_acc`` ``A_DIN[0]`` with 1.84 ns against 0.595 ns at the slow corner.

Every untied SRAM input with an own ratio now gets a diode (76 for each SRAM),
since lane 13 still read 202.0 on ``u_acc`` ``A_DIN[39]``, whose own ratio of
9.84 was under the old threshold of 20.

The trials were judged by the ECO's own figures at its end, which read
sign-off's fast hold 13 to 24 ps high in lanes 12 and 13.

.. list-table::
   :header-rows: 1

   * - ECO's figures (ns)
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - lane 12
     - 0.483
     - 0.243
     - 0.094
   * - lane 13
     - 0.478
     - 0.188
     - 0.044
   * - 18 diodes with the tree, ECO as in lane 13
     - 0.576
     - 0.079
     - 0.027
   * - the same route, ECO with the SRAM margin
     - 0.615
     - 0.363
     - 0.108
   * - 152 diodes with the tree, ECO with the SRAM margin
     - 0.553
     - 0.379
     - 0.108
   * - as release 1.2, diodes beside the macro
     - 0.551
     - 0.384
     - 0.104
   * - release 1.2 lane
     - 0.500
     - 0.384
     - 0.106

Results
~~~~~~~

The lane was built from an empty lane folder at 719266c (``make lane-final
lane-views``, four threads), and signed off with ``signoff run
signoff/corr_lane.toml -j 2`` into an own folder, without ``--record``. The
strict deck ran on its ``6_final_filled.gds`` (3 min 7 s). The chip then
ran from synthesis through its tree stage on the new lane's views (``make
top-cts`` with three threads) and its global route stage (``make top-grt``
with four). Lane 12's deck figures are lane 11's, which release run 3 rebuilt
unchanged.

The ECO's lines and the chip's tree stage::

  sram diodes: 2 clock inputs with an own antenna ratio
  sram diodes: 150 data inputs with an own antenna ratio
  sram diodes: all 152 SRAM inputs with an own antenna ratio have a diode on their net
  eco after: setup 0.500 ns (TNS 0.000), hold slow 0.384 ns, hold fast 0.106 ns
  [INFO RSZ-0032] Inserted 410 hold buffers.
  hold buffers: 17 moved off the margin, the lanes and the macros

Every diode stands within 55 um of its pin. Sign-off's worst fast-corner hold
path is now a lane register pair (``u_shape.pq[11]`` to ``u_carrier.sine[2]``,
+0.112 ns), and every SRAM input lies above the fifth path of that report
(+0.125 ns). The chip's tree stage legalized all 410 hold buffers, 16 of
them moved from the west pad wires, and read +0.115 ns of setup and +0.050
ns of fast hold on its placement estimate.

.. list-table::
   :header-rows: 1

   * - 
     - Lane 12
     - Lane 13
     - Release 1.2
   * - sign-off verdict
     - PASS
     - PASS
     - PASS
   * - setup, slow (ns)
     - +0.244
     - +0.236
     - +0.269
   * - hold, slow (ns)
     - +0.283
     - +0.229
     - +0.378
   * - hold, fast (ns)
     - +0.081
     - +0.020
     - +0.112
   * - strict deck, SRAM inputs over 200
     - 245.5, 228.6, 214.1, 203.8
     - 202.0
     - none
   * - strict deck, other gates over 200
     - 202.7
     - 202.7
     - none
   * - SRAM diodes
     - none
     - 18
     - 152
   * - lane hold buffers (tree, global route, ECO)
     - 196, 17, 28
     - 196, 17, 28
     - 197, 16, 112
   * - cell area, OpenROAD's final report (um2)
     - 343,353
     - 343,451
     - 345,520
   * - chip tree stage, hold buffers
     - 395
     - 372
     - 410
   * - chip tree stage, detailed placement
     - placed
     - DPL-0036 on ``hold18237``
     - placed (17 moved)
   * - chip global route, setup and hold after repair (ns)
     - -0.08, +0.05
     - not reached
     - -0.10, +0.05

Not run
~~~~~~~

The chip was not routed in detail on the new lane, nor were its ECO variants,
its sign-off or the strict deck at the top, so its figures are the
estimates of its tree and global route stages. The rest of ``make signoff`` was not run either: the late
change at both levels, the own checks, the chip's configurations and the
release bars. The lane's sign-off run did not record its figures in
``runs/signoff.csv``. Of the trials above only the one with the diodes beside
the macro was signed off, and the others are judged by the ECO's figures.
