Lane outline from the first synthesis
=====================================

The first placement of ``corr_lane`` on the planned outline of about 860 by
660 um could not succeed. At 20 taps the flow's synthesis gave 21,192 cells
without ABC buffers and ties, 308,600 um2 of standard cells, where the plan
had assumed about 6,000 cells. Between the two SRAM rows the planned outline
leaves about 350,000 um2 of rows, so the cells alone, before scan flops, tie
cells and repair, would have filled the logic band to about 100%.

The outline was therefore derived from the synthesized lane instead: 860.16
by 1217.16 um (core 850.56 by 1209.60 um, 320 rows), which puts the logic band
near 46% after placement and leaves room for the clock tree and repair. The
width stays at the plan's value, so the SRAMs still run along the north and
south edges with their pins facing the band, and the pin column stays on the
east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned outline
     - Derived outline
   * - lane size (um)
     - 860 x 660
     - 860.16 x 1217.16
   * - standard-cell area after placement (um2)
     - about 374,000, does not fit
     - 373,879
   * - logic band rows filled
     - about 100% before repair
     - 45.7%
   * - slow-corner setup WNS / TNS at placement (ns)
     - not run
     - -0.234 / -2.163

The placed figures are those of the run on the RTL of commit 7059de2 with the
shape unit's first pipelining (report ``3_place_timing.rpt`` of that run). Its
worst path ran from the shape unit's phase register through the normalization
shifter (17 logic stages behind a chain of four buffers), which the next RTL
change took out.

Consequences. The chip core grows from about 1.94 by 1.69 mm to 1.94 by
2.78 mm and the die to 2.642 by 3.486 mm. The lane's cell count is over the
specification's planned size of 12,000 by more than the 1.5 times that
synthesis may hold, and stays listed as a miss until the lane is made
smaller. Global routing, the clock tree and the IR drop of this outline were
not run.
