GDS finishing
=============

The routed chip's GDS is finished in its own top cell ``anticosti``, with
nothing placed above it. The kit's seal ring is made at run time by the kit's
generator for the die outline (the top cell's prBoundary) and lies 25 to 36.4 um
inside the die edge. Fill is drawn on datatype 22 of Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2, at least 5 um inside the seal ring.
``make top-finish-gds`` writes ``6_finished.gds`` beside the flow's
``6_final.gds``. It stops without writing if the layout already holds a seal
ring or its top cell holds fill.

Each level fills its own outline, because the kit's 800 um windows cover the
lanes together with the chip around them, and the chip's fill cannot enter a
lane. The lane fills
every layer it draws on, up to TopMetal1. TopMetal2 holds nothing of the lane,
so the chip fills it over the lanes as well as around them.

Fill rules
----------

Instances at least 30 um long on one side (lanes, SRAMs, pads, corners, I/O
fillers and bond pads) keep fill off every layer, except that the lanes are
opened to the chip's TopMetal2 fill. A cell can only be opened on a layer it
holds no shape on, and the script stops otherwise. Activ and GatPoly fill keep
1.5 um from every cell outline, which is the largest of the kit's device fill
spacings, and stay off the outlines of via cells, which hold no device layer.
Metal fill keeps 0.42 um from other shapes on its layer (3.0 um on TopMetal1
and TopMetal2) and 0.6 um (3.05 um) from other fill. The die is filled in
400 um tiles.

Activ, Metal1, Metal2 and Metal3 are first filled with slices of their free
area, which is the area left open by the other shapes grown by their
clearances. The free area is cut by a grid of 5.6 um pitch into cells of 4.4 um
(5.0 um on Activ), and each piece is opened to the kit's minimum fill width of
1.0 um. A piece that comes closer than the fill gap to another, or that is
narrower than 1.0 um across two inner corners, is dropped. The routed lane
leaves Metal1 to Metal3 mostly strips between wires, which the fixed squares
and bars miss. Activ is sliced after the device fill and keeps 1.1 um from its
GatPoly bars. The grid passes then take the places that the shapes before them
leave free, and the later passes repeat on grids shifted by half a pitch.

.. list-table:: Fill shapes, in the order of the passes
   :header-rows: 1

   * - Layer
     - Shapes (um)
     - Pitch (um)
   * - Activ and GatPoly
     - 3.4 x 3.4 Activ with a 4.0 x 1.4 GatPoly bar across it, then Activ
       slices of up to 5.0 x 5.0
     - 5.0, slices 5.6
   * - Metal1, Metal3
     - slices of up to 4.4 x 4.4, then 4.0 x 4.0, 5.0 x 1.0, 1.0 x 5.0,
       1.0 x 1.0
     - 5.6, 5.6, 5.6 x 1.6, 1.6 x 5.6, 1.6
   * - Metal2
     - slices, then 4.4 x 4.4, then as Metal1
     - as Metal1
   * - Metal4, Metal5
     - 4.0 x 4.0, 5.0 x 1.0, 1.0 x 5.0, 1.0 x 1.0
     - 5.6, 5.6 x 1.6, 1.6 x 5.6, 1.6
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0, 5.0 x 5.0
     - 8.05 x 13.05, 8.05

Lane fill
---------

``make lane-finish-gds`` writes ``6_final_filled.gds`` beside the lane's GDS,
and the chip's flow merges this filled lane. The lane's metal fill stays 5 um
inside its edge, since its abstract leaves the west 4.8 um open up to
TopMetal1 for the chip's wires, and stops below TopMetal2, which the chip's
supply stripes cross. Its device fill comes within 0.5 um of the edge, which
the chip's 4 um placement halo around the lanes keeps clear of the chip's
cells. The lane's TopMetal1 fill keeps 3.0 um from its supply stripes, so the
chip's TopVia2 can still be dropped onto them.

A lane whose fill alone has changed can be put into a chip GDS streamed
before, without the flow's merge, by ``flow/anticosti/lane_fill.py``. It
replaces the fill (datatype 22) of the lane's top cell and stops unless every
other layer, the instances and the outline of that cell match the filled lane.

Density
-------

The figures below come from the kit's density deck, run by KLayout on lane
5's GDS with its first and its new fill, and on the chip of top 13 in its
sign-off run and as finished again with the new lane fill. With its first fill,
the lane alone failed the global minimum of Activ (AFil.g), Metal2 (M2.j),
Metal3 (M3.j) and TopMetal2 (TM2.c). With the new fill it fails only TM2.c,
since the lane has no TopMetal2 and the chip draws that layer over it.

.. list-table:: Global density (%)
   :header-rows: 1

   * - Layer
     - Limits
     - Lane 5, first fill
     - Lane 5, new fill
     - Top 13, signed off
     - Top 13, new fill
   * - Activ
     - 35 to 55
     - 34.03
     - 35.39
     - 36.99
     - 39.19
   * - GatPoly
     - 15 or more
     - 24.07
     - 24.19
     - 16.61
     - 16.82
   * - Metal1
     - 35 to 60
     - 35.57
     - 43.69
     - 39.42
     - 45.68
   * - Metal2
     - 35 to 60
     - 31.40
     - 39.39
     - 31.98
     - 37.40
   * - Metal3
     - 35 to 60
     - 33.41
     - 42.19
     - 45.23
     - 51.70
   * - Metal4
     - 35 to 60
     - 39.65
     - 39.65
     - 48.44
     - 48.44
   * - Metal5
     - 35 to 60
     - 46.14
     - 46.14
     - 52.42
     - 52.42
   * - TopMetal1
     - 25 to 70
     - 29.88
     - 29.88
     - 43.10
     - 43.10
   * - TopMetal2
     - 25 to 70
     - 0.00
     - 0.00
     - 35.55
     - 44.66

In top 13 as signed off, Metal2 failed its global minimum (M2.j) and its
window minimum (M2Fil.h) in two windows over the north lanes and the spine.
Every density rule of the deck, global and in the 800 um windows, passes on
the chip with the new fill, and every window rule passes on the lane alone.
The two windows and the TopMetal2 over each lane outline were measured again
by KLayout on both finished chip GDS files.

.. list-table:: Top 13, before and after the new fill (%)
   :header-rows: 1

   * - Area
     - Signed off
     - New fill
   * - Metal2, window (800, 2000) to (1600, 2800) um
     - 24.44
     - 35.09
   * - Metal2, window (1200, 2000) to (2000, 2800) um
     - 24.82
     - 35.51
   * - TopMetal2, over each lane
     - 20.5 to 21.0
     - 42.3 to 42.4

Run record
----------

The new fill was drawn on lane 5's ``6_final.gds`` with the settings of
``make lane-finish-gds``. Its fill was then put into the lane cell of top 13's
``6_final.gds`` by ``lane_fill.py``, which found the same routed lane there,
and that chip GDS was finished with the settings of ``make top-finish-gds``.
No part of placement or routing was run again. On one core, the lane took 90 s
to fill and the chip 372 s to finish.

The kit's density deck (``density.drc`` with the kit's rule values) ran with
one thread, 351 s on the lane and 1,799 s on the chip. The filler tables of
the kit's main deck (``activfiller``, ``gatpolyfiller``, ``metalnfiller``,
``topmetal1filler`` and ``topmetal2filler``, which check the fill's spacing to
drawn shapes, to TRANS and to the wells, and its largest size) found nothing on
the new lane (210 s) or on the chip (2,599 s). Fill width, fill-to-fill
spacing and the largest fill size, which the kit checks among its extra rules,
were measured by KLayout's width and space checks on the fill of both top
cells. No fill shape is narrower than 1.0 um, closer than 0.6 um to other fill
or larger than 5.0 um (10.0 um on the top metals), and no Activ fill lies
within 1.1 um of GatPoly fill.

The kit's extra rule deck ran on the new lane with two threads and was stopped
after 50 minutes, unfinished. By then it had reported 235 rules, each
with no error, among them all 30 fill rules (AFil, GFil, M1Fil to M5Fil,
TM1Fil and TM2Fil). The extra rules on the chip, the rest of the kit's main
deck, LVS and the sign-off have not been run on these GDS files.
