GDS finishing
=============

The routed chip's GDS is finished in its own top cell ``anticosti``, with
nothing placed above it. The kit's seal ring is made at run time by the kit's
generator for the die outline (the top cell's prBoundary) and lies 25 to 36.4 um
inside the die edge. Fill is drawn on datatype 22 of Activ, GatPoly, Metal1 to
Metal5, TopMetal1 and TopMetal2, at least 5 um inside the seal ring.
``make top-finish-gds`` finishes ``6_final.gds`` in place. It stops without
writing if the layout already holds a seal ring or its top cell holds fill.

Instances at least 30 um long on one side (lanes, SRAMs, pads, corners, I/O
fillers and bond pads) keep fill off every layer. Activ and GatPoly fill keep 1.5 um from
every instance outline, vias included, which is the largest of the kit's device
fill spacings. Metal fill keeps 0.42 um from other shapes on its layer (3.0 um
on TopMetal1 and TopMetal2) and 0.6 um (3.05 um) from other fill. The die is
filled in 400 um tiles. Each pass takes the places of its grid that the shapes
before it leave free, and the later passes repeat on grids shifted by half a
pitch.

.. list-table:: Fill shapes, in the order of the passes
   :header-rows: 1

   * - Layer
     - Shapes (um)
     - Pitch (um)
   * - Activ and GatPoly
     - 3.4 x 3.4 Activ with a 4.0 x 1.4 GatPoly bar across it
     - 5.0
   * - Metal1, Metal3 to Metal5
     - 4.0 x 4.0, 5.0 x 1.0, 1.0 x 5.0, 1.0 x 1.0
     - 5.6, 5.6 x 1.6, 1.6 x 5.6, 1.6
   * - Metal2
     - 4.4 x 4.4, then as Metal1
     - as Metal1
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0, 5.0 x 5.0
     - 8.05 x 13.05, 8.05

The lane needs fill of its own, because the chip's fill cannot enter it and its
routing leaves Metal2 to Metal5 below the 25% minimum in every 800 um window
inside it. ``make lane-finish-gds`` writes ``6_final_filled.gds`` beside the
lane's GDS, filled 5 um inside the lane's edge (its abstract leaves the west
4.8 um open) and without TopMetal2, which the chip's supply stripes cross. The
chip must merge this filled lane GDS.

The figures below come from the kit's density deck, run by KLayout on the lane
alone and on a stand-in chip. The stand-in holds the die, four filled lanes at
their floorplan places, a ring of 80 of the kit's I/O cells with fillers,
corners and bond pads, and the core's TopMetal1 and TopMetal2 stripes. It has no
top-level cells or routing, so its open core is larger than the chip's. Every
density rule passes on the stand-in, and only the window rules apply to the lane
alone.

.. list-table:: Global density (%) and window rule results
   :header-rows: 1

   * - Layer
     - Global limits
     - Lane, routed
     - Lane, filled
     - Stand-in chip
   * - Activ
     - 35 to 55
     - 34.2
     - 34.4
     - 39.7
   * - GatPoly
     - 15 or more
     - 23.3
     - 23.4
     - 16.2
   * - Metal1
     - 35 to 60
     - 27.0
     - 35.6
     - 42.3
   * - Metal2
     - 35 to 60
     - 13.7, windows 12.7 to 13.4
     - 29.6
     - 36.7
   * - Metal3
     - 35 to 60
     - 14.9, windows 13.5 to 15.1
     - 32.5
     - 48.9
   * - Metal4
     - 35 to 60
     - 13.3, windows 11.3 to 12.7
     - 38.5
     - 51.3
   * - Metal5
     - 35 to 60
     - 10.6, windows 8.1 to 9.3
     - 46.0
     - 54.5
   * - TopMetal1
     - 25 to 70
     - 6.2
     - 29.8
     - 44.4
   * - TopMetal2
     - 25 to 70
     - 0.0
     - 0.0
     - 31.6

The windows (Activ 25 to 65%, Metal1 to Metal5 25 to 75%) listed for the routed
lane fall below their minimum. No window of the filled lane or the stand-in
fails. On one core, the lane is filled in 70 s with 0.54 GB and the stand-in is
finished in 94 s with 0.70 GB. The kit's fill rule tables found no violation on
the filled lane or on the stand-in, nor did its seal ring table on the stand-in.
The kit's extra fill rules (widths and spaces of fill shapes), the rest of its
rule deck and the sign-off have not been run, since there is no chip GDS yet.
