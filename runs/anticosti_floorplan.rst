Top floorplan: spine width and placement aids
=============================================

Cause
-----

The top placement at commit 227c732 (top 5 in the runs table, spine 180 um,
band 302.4 um) missed the placed gate of -0.365 ns with a slow-corner WNS of
-2.735 ns, and its global placement reported 45% of tiles overflowed. Global
routing of that placement (``make top-groute``, two rip-up rounds) showed why
it could not be routed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          221122         64952           29.37%             2 /  8 / 13585
    Metal4          544812        111240           20.42%             1 / 10 / 20331
    Total          1950254        358462           18.38%            20 / 24 / 48532

Every lane pin lies 133 to 474 um from the band, so the wires between the two
lanes of a row and the logic at the band all run along the spine beside the
band. About 900 nets crossed the spine 90 um below the band, against about
517 vertical tracks in 180 um once the router's reserves are taken off (2.87
tracks per micron). Of the overflow, 27,929 lay over the lanes, which have no
capacity on any layer: the router spilled the spine's wires up to 300 um into
them. Rows counted 67.5% full, but the blocked core margins hold 178,000 um2
of those rows, so the usable rows were about 84% full.

Fix
---

The spine was widened to 400.32 um and then to 440.16 um (die 2902 x
3486 um), the width at which the spine carries those nets at about 80% of its
tracks with room for the logic near the band (Anticosti-MCB specification,
section Floorplan). Four placement aids followed from the next placements:

* The input register or clock mux behind each west and east pad is fixed at
  the band's end, in the band row nearest to its pad. The host link's
  output registers had been pulled into the spine, and their pad wires
  crossed lane 3 (four nets of 119 overflow each).
* The host link's output registers are fixed in the core's top row at the
  spine's east edge, beside the packet encoder, with their pad nets
  unbuffered from ``sg13g2_sdfrbpq_2``. Fixed at the band's east end instead,
  they pulled the transmit FIFO away from the encoder (top 7, WNS -1.428 ns
  from ``u_encoder.tx_write`` to ``u_tx_fifo.wr_level``).
* Global placement is held to 40% density in the spine from the band to the
  far end of the lane pins, and to 50% in the gaps beside ``u_ref``. The
  legalizer takes such blockages as full ones, so they are removed before
  detailed placement.
* Setup repair runs on the legal placement. The timing-driven placer had left
  long spine wires on ``a21oi_1`` and ``buf_1`` drivers (0.13 pF, 1.04 ns).

The estimator's pipelining (RTL 3f96f67) was merged before top 7, and every
run from top 7 on uses it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top 5 (before)
     - Top 9 (no setup repair)
     - Top 10 (after)
   * - spine (um)
     - 180.00
     - 440.16
     - 440.16
   * - die (um)
     - 2642 x 3486
     - 2902 x 3486
     - 2902 x 3486
   * - slow-corner WNS (ns)
     - -2.735
     - -1.379
     - -0.013
   * - slow-corner TNS (ns)
     - -274.7
     - -8.361
     - -0.013
   * - fast-corner hold WNS (ns)
     - -0.270
     - -0.267
     - -0.267
   * - global-route overflow
     - 48,532 (two rounds)
     - 227 (three rounds)
     - 23 (fifty rounds)
   * - standard cells
     - 36,060
     - 38,721
     - 38,723
   * - rows used (blocked margins included)
     - 67.5%
     - 39.6%
     - 39.6%

Top 10's worst path is inside the estimator (``u_multiplier_a.partial_middle``
to ``a_product``, 43 logic stages), and the next groups are the estimator's
step registers and ``u_queue.select`` to ``payload_store``, all within 0.04 ns
of zero. The 23 units of overflow left after fifty rounds lie in 16 global
routing cells along the bottom edges of the band's SRAMs, where their pins
are, and between the core and the pad ring beside the sample buffers.

The global route itself is not yet clean in timing. To clear the overflow the
router detoured nets near the band, and with its parasitics the slow-corner
WNS reads -6.584 ns (TNS -599.9 ns) before any repair, the worst on a
``nand2_1`` of the ``u_status`` round counter driving 0.18 pF::

    3    0.18    1.70    1.41    1.91 v _47010_/Y (sg13g2_nand2_1)
    2    0.20    2.66    2.84    4.75 ^ _47012_/Y (sg13g2_nor2_1)

Demand rose from 405,809 to 491,170 tracks between the third and the
fiftieth round.

What failed
-----------

Top 6 (spine 400.32 um, same RTL as top 5) cut the overflow to 715 after two
rounds, but its full global route was stopped after 21 rounds with overflow
left, and its WNS was -3.371 ns on the old estimator's 49-stage normalizer.
The first attempts at top 7 stopped in macro placement, which refuses fixed
standard cells (MPL-0050), and in detailed placement, where a register had
been fixed on a 15 um row segment beside a lane's halo (DPL-0004). The
registers are therefore fixed before global placement, in rows at least
100 um long. In top 8 the density limits were still in place at detailed
placement, which emptied the spine beside the band and moved the overflow just
beyond it (2,131 after three rounds). The first attempt at top 9 stalled in
detailed placement for over eight minutes for the same reason, and the next
one failed DPL-0004 on output registers fixed inside the blocked core margin.

Not checked: global routing after the clock tree, which does not exist yet,
repair at global route, and the slew of the unbuffered host output nets,
which sign-off will judge. The chip's utilization at this outline is
about 49% rather than the 52% that the outline at RTL freeze is set from.

Earlier: estimator fence
------------------------

Before this work, one run (top 4, spine 400.32 um and band 423.36 um) put the
estimator and ``u_ref`` in an exclusive fence around the crossing, with the
timing-driven placer's repairs dropped (``GPL_KEEP_OVERFLOW = 0``). Its WNS
fell to -11.456 ns on unsized ``buf_1`` and ``nand2_1`` cells, and global
placement takes the area of every blockage off each fence, so a sample
capture fence never converged. The fence was dropped, and the estimator has no
region in the runs above.
