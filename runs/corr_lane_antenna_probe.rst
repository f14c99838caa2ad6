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
