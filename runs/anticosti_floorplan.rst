Top floorplan: spine, band and estimator fence
==============================================

Cause
-----

The top placement at RTL d154c0f (die 2642 x 3486 um, spine 180 um, band
302.4 um) missed the placed gate of -0.365 ns (5% of 7.299 ns, Timing budgets
in the architecture document) with a slow-corner WNS of -1.811 ns. The top's
own logic is about 25,000 standard cells, 577,567 um2 at placement, three times
the 7,000 of the plan. It filled 75.8% of the placer's free area, so global
placement raised its density target from 0.55 to 0.76 and spread the cells
evenly over the thin spine and band. The estimator with its reference table,
16,499 cells and 264,436 um2 once scan flops replace plain ones (the registers
under ``u_est`` and ``u_ref`` and the logic in their data fan-in), lay along
1.7 mm of the spine: 10 to 90% of its cells between y = 480 and 2196 um. Its
worst path had a net of seven loads at 0.23 pF and an ``a21oi_1`` driving
0.17 pF (1.71 ns).

Fix
---

The spine is 400.32 um and the band 423.36 um, so the die is 2862 x 3608 um and
the core 2160.96 x 2903.04 um; pads, pad order, lane orientations and the
band's SRAM order are unchanged (Pad ring document, Die and core). The
estimator and ``u_ref`` get an exclusive fence in the spine around the crossing,
found by query in the scan step and sized at 0.65 of their cell area. Repair
buffers that land inside it join it before detailed placement.

Six placements were started on RTL 5c8a3e5 (the same RTL as d154c0f), the
latest commit under ``rtl/`` when it was synthesized; the estimator change of
7aba720, committed later, is not in them. Two were stopped in global placement on a sample
capture fence, one failed at the start of global placement on the fence's
density and one in detailed placement's region check. Two finished: one with a
fence of three boxes (WNS -4.835 ns) and the last, which the table compares
with the run before this work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (spine 180, band 302.4, no fence)
     - After (spine 400.32, band 423.36, fence)
   * - slow-corner WNS (ns)
     - -1.811
     - -11.456
   * - slow-corner TNS (ns)
     - -117.9
     - -6394.0
   * - fast-corner hold WNS (ns)
     - -0.269
     - -0.263
   * - standard cells
     - 35,009
     - 33,257
   * - buffers
     - 5,213
     - 3,461
   * - rows used
     - 66.0%
     - 32.2%
   * - placer's free area used at the start of global placement
     - 75.8%
     - 26.8% outside the fence, 65.6% in it
   * - overflowed tiles in the routability estimate
     - 44.3%
     - 41.4%
   * - worst group
     - ``u_est.b_operand_b`` to ``u_multiplier_b.partial_high``
     - ``u_queue.select`` to ``u_queue.payload_store`` (744 endpoints)

The larger outline does not reach the 50 to 55% of rows that was aimed at. A
spine 1 um wider adds about 2,900 um2 of rows and a band 1 um taller about
2,200 um2, so any spine wide enough to hold the estimator near the crossing
leaves the rows about a third full. The fence's cells now lie within its
392 um width, but over 1.33 mm of its height (10 to 90% between y = 1123 and
2457 um), since the fence is 1,572 um tall.

Four placer traps were met on the way:

.. list-table::
   :header-rows: 1

   * - Trap
     - Effect
   * - a fence of three boxes (the band 700 um across and the spine's middle)
     - global placement used its outline and put cells on the lanes in it;
       legalization moved them up to 874 um, WNS -4.835 ns
   * - global placement takes the area of every placement blockage (the core
       margins', 178,014 um2) off each fence
     - the fence is that much larger; a sample capture fence got a negative
       density and never converged, so capture has none
   * - a fence edge off the site grid
     - detailed placement failed its region check on eight cells
   * - buffers that timing-driven global placement keeps join no fence
     - the last run kept none (``GPL_KEEP_OVERFLOW = 0``); see below

Timing-driven global placement was already on (the flow's default). No
buffering of high-fanout nets was added before placement: the worst loads on
the old paths were long wires of seven loads or fewer.

Still open
----------

The last run is far worse than the first, and the cause is the last row of the
table. With ``GPL_KEEP_OVERFLOW = 0`` the timing-driven placer's sizing and
buffering are dropped, and the placement step repairs only slew, capacitance
and fanout: the worst path runs through ``buf_1`` and ``nand2_1`` cells driving
0.1 to 0.24 pF. The placer's own estimate before that was -0.84 ns. The next
run keeps those changes again and instead adds the kept buffers that lie inside
the fence to it after global placement. The measurement queue (``u_queue``) spreads
beside and north of the fence (10 to 90% of its cells between y = 1682 and
2895 um) and needs a place of its own. Sample capture is spread along the band (10 to 90% of
its cells between x = 509 and 2278 um) and is not at the band's west end; the
host link's FIFOs are at the east end. The clock tree step does not yet add
its buffers to the fence. The
overflowed tiles of the routability estimate stay near 41%. None of the runs
meets the gate.

Afterwards
----------

The flow was returned to the outline and floorplan of the -1.811 ns run, and
that flow placed the current RTL at -2.735 ns (top 5 in the runs table), the
worst paths now from ``u_est.b_subtract`` into the gradient and ring
registers after the estimator's operands were widened to 17 bits. The fence
remains the next step, with the timing-driven placer's repairs kept and those
inside the fence joined to it, together with a place of its own for the
measurement queue.
