Lane routing and first sign-off
===============================

Run lane 3 takes ``corr_lane`` on the RTL of commit fff2965 from synthesis
to GDS with ``make lane-final`` and signs it off with ``make lane-signoff``.
Flops are stitched into one scan chain after global placement, the clock tree
is balanced after it is built, and the base flow routes the lane. An ECO stage
then repairs the last misses on the routed database and routes it again. The
flow ran with four threads.

Scan chain
----------

The 2,481 lane flops form one chain from ``scan_in`` to ``scan_out`` in 52
horizontal strips, 50,193 um of hops in all, and both scan ports have a
buffer. The first stitch sorted each strip by instance name instead of by x,
which was seen in the code before routing and fixed, so no routed figure
rests on it. ``make lane-check-chain`` finds all 2,481 flops on the final
database and fails on the placement before stitching.

Clock tree
----------

With repeaters every 100 um the tree had nine ``sg13g2_buf_16`` levels and
the register branch three balancing buffers, for an insertion delay of 1.65
to 1.95 ns at the slow corner (placement estimate, no derates). Repeaters
every 200 um took 0.33 ns off. The builder left the free register branch
about one buffer (0.11 ns) ahead of the branches behind the two clock gates
and the SRAMs, and hung some registers straight on inner branches, a leaf
buffer ahead of the rest:

::

  clock balance: delaybuf_20_core_clk/A, 1127 sinks, median 1.539 ns
  clock balance: clkbuf_0_core_clk/A, 2 sinks, median 1.678 ns
  clock balance: clkbuf_0_core_clk/A, behind a clock gate, 1370 sinks, median 1.647 ns

``flow/corr_lane/clock.tcl`` now delays the free branch to the median of the
latest group, gives the early registers on inner branches a buffer of their
own and makes early leaf buffers smaller. The figures are from the flow's
timing reports, without derates.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Skew, fast (ns)
   * - stock, repeaters every 100 um
     - 1.65 to 1.95
     - 0.30
     - 0.19
   * - repeaters every 200 um
     - 1.32 to 1.61
     - 0.29
     - 0.18
   * - with the balancing steps, after the tree
     - 1.47 to 1.64
     - 0.17
     - 0.13
   * - same, final database (extracted)
     - 1.39 to 1.51
     - 0.12
     - 0.07

Sign-off measures 1.486 ns of latency and 0.125 ns of skew at the slow corner
with its derates. The insertion delay misses the plan's 1.2 ns for the lane
by about 0.3 ns, because the gated branches carry the clock gate (0.21 ns)
and the register branch is delayed to match them.

Routing
-------

Global routing had no overflow (Metal2 54.6%, Metal3 40.7%, Metal4 18.8%)
and its antenna repair cleared 54 violations. Detailed routing ended with no
violations and no antenna violations after 28.5 minutes. With the routed
wires extracted, hold at the SRAM data inputs of ``u_acc`` missed by
0.056 ns at the fast corner (``u_acc.u_macro/A_DIN[0]``) and 0.021 ns at the
slow corner, since the repair at global routing had seen shorter wires.

Two ways of repairing that on the routed database failed before the ECO
stage worked:

* ``extract_parasitics`` alone left every net without wire load in the
  timer, so hold read -0.734 ns at the slow corner. The stage now writes the
  SPEF and reads it back.
* Routing only the changed nets again stopped with ``DRT-1010 Unsupported
  non-orthogonal wire`` on the router's own wires to ports and SRAM pins, and
  with those nets added it did not converge (140,035 violations after the
  first pass, 139,472 after the second). Every signal net is now routed
  again after the repair, which takes about as long as the first detailed
  route.

The stage, ``flow/corr_lane/eco.tcl``, first repaired hold alone. Its second
version, which the final database comes from, also repairs design rules with
20% cap and slew margins. It inserted 2 buffers on SRAM outputs and 38 hold
buffers, and its routing ended with no violations and no antenna violations.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Router violations
   * - base route, extracted
     - +0.667
     - -0.021
     - -0.056
     - 0 (flow)
   * - first ECO, extracted
     - +0.622
     - +0.248
     - +0.076
     - 0 (flow)
   * - first ECO, sign-off
     - +0.420
     - +0.263
     - +0.059
     - 9,650
   * - final ECO, extracted
     - +0.663
     - +0.245
     - +0.098
     - 0 (flow)
   * - final ECO, sign-off
     - +0.467
     - +0.261
     - +0.099
     - 0

Sign-off reads the slow corner with maximum RC and the fast corner with
minimum RC, both with 5% derates, which is why its setup slack is about
0.2 ns below the flow's.

First sign-off
--------------

Sign-off of the first ECO database passed timing, placement, grid, macros,
antennas, equivalence, LVS, power (23.1 mW) and IR drop (0.09% against
1.0%). Its routing and DRC checks failed on minimum-area markers
(8,688 on Metal2 in the router's checker, 19,836 M2.d markers in the deck),
because the stage wrote its database after the last extraction, which drops
the router's patches. A few spacing markers (M2.b, 5) and one narrow
Metal3 piece on ``smp_req_addr[5]`` (M3.a) came with them. The electrical
check found ``u_hist.u_macro/A_DOUT[22]`` at 69.65 fF against the SRAM's
64 fF, because sign-off reads the slow corner with 12% more wire capacitance
than the flow's extraction. The stage now writes the database before it
extracts and keeps 20% cap and slew margins in design repair.

Final sign-off
--------------

Sign-off of the final ECO database (``make lane-signoff``) found no DRC
marker and no router violation, and passed timing in both modes at all three
corners, clocks (latency 1.478 ns, skew 0.122 ns, clock-pin slew 58 ps),
placement (56.5% utilization), grid, macros, antennas, equivalence, RTL
match, structure, crossings, LVS, power (23.1 mW) and IR drop (0.09%). What
still fails is listed below. Every other failure of the run is a pending row
under which nothing fails any more.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical
     - ``u_hist.u_macro/A_DOUT[25]`` 65.5 fF against 64 fF, slow corner
     - the cap margin acts before the ECO routes every net again, and the
       new wire on this output came out longer
   * - bench, gatesim, coverage, mutants
     - restart, inflight and overrun runs miss fit results
     - the estimator's solve precision in the RTL, the same on RTL, the
       synthesized and the final netlist
   * - size
     - 20,109 logic cells against at most 18,000
     - the tap bank and shape unit at 20 taps
   * - record
     - no row for ``corr_lane`` in ``runs/signoff.csv``
     - the run was not recorded

The capacitance miss needs one more design repair after the ECO's routing,
or a buffer beside every SRAM output, and one more ECO run (about 35 minutes
with its routing). It was not run.

Not checked here: views against the final layout beyond their clock-to-output
figures, flat timing with the top, the scan flush simulation and the
lane's share of electromigration, for which the project has no script yet.
