Chip routing, first pass
========================

Run top 13 takes ``anticosti`` from synthesis to a finished GDS on the RTL of
c5a1a81 and the views of lane 5, with the flow of 5bca94f, eight threads for
the chip's stages. It is the first pass through clock tree, routing and
sign-off at the chip level, and it was run to see every class of violation
once rather than to close timing.

========================  ==========  ===========================================
Stage                     Time        Result
========================  ==========  ===========================================
synthesis to placement    16 min      placed WNS -0.899 ns, 16 endpoints
clock tree                4 min       setup -0.386 ns, hold met with 700 buffers
global route              17 min      67 edges over capacity, 43 of them Metal5
detailed route            48 min      0 violations after 45 rounds, 0 antennas
final report and GDS      6 min       setup -10.588 ns, hold -1.352 ns (fast)
seal ring and fill        3.5 min     178 MB GDS
========================  ==========  ===========================================

Clock trunk and tree
--------------------

The trunk is six ``sg13g2_buf_16`` stages from the ``core_clk`` pad along the
north margin and down the spine, and the AND gate at the crossing. Placed at
(2491, 3122) um for the first stage and (1451, 1845) um for the gate, it
reached the gate at 1.23 ns at the slow corner on global-route parasitics,
against 1.35 ns budgeted for the pad and the trunk.

Before the group balance, the tree builder left the estimator's clock-gate
groups at 3.0 to 4.5 ns (median arrival, slow corner, placement parasitics),
the trunk's register tree at 3.69 ns, the band SRAMs at 2.5 to 2.9 ns and the
lanes' flops (pin plus 1.21 ns) at 3.8 to 4.3 ns. Chains of 299 buffers in
two rounds brought every group median to 4.30 to 4.50 ns against a target of
4.354 ns. Earlier trials on the same placement showed why both steps are
needed: with the trunk ending in a buffer, the tree builder skipped the root
net (CTS-0105) and left 191 flops on it, and without the balance the setup
repair after the tree stalled at -0.76 ns on paths from the late gated
groups into early free registers.

Routing
-------

Global routing with the stock stage failed twice. Its design repair on
global-route parasitics put repeaters on long top-level nets that the
legalizer could not place (122 cells, DPL-0036), and with the repair left
out, its incremental rounds stopped on the remaining overflow (GRT-0116).
The chip's own script routes once with leave to stay congested and repairs
nothing. The clock nets' double-spacing rules are taken off before it, since
with them global routing spent over an hour lifting them one net at a time.
The overflow lies around the crossing, between x 1100 and 1700 um and y 1500
and 1800 um, where the lane pins, the band's read buses and the estimator
meet. Detailed routing cleared it in 45 rounds.

Timing after routing
--------------------

The flow's report of the final database::

  setup_wns_slow_ns -10.588
  setup_tns_slow_ns -432.293
  hold_wns_fast_ns -1.352
  clock_latency_slow_ns 5.06 to 6.57
  clock_skew_slow_ns 1.51
  path -10.588 u_est.u_ring.rest[*][*] -> u_est.u_normalize_divisor.lead_held[*] (5 endpoints)
  path -4.955 u_lane1/est_rd_data[*] -> u_hist_reader.dump_data[*] (32 endpoints)

The worst paths carry single nets of 0.68 to 0.86 pF driven by size-1 cells
(``sg13g2_a21oi_1`` into 0.86 pF, 7.2 ns), and sign-off finds 106 pins over
their capacitance limit, the worst at 1.68 pF. These are the nets that global
routing detoured around the crossing, which the tree stage's repair had
judged on Steiner estimates and nothing repaired afterwards. The clock tree
suffered the same way: latency rose from about 4.4 ns at placement to 5.1
to 6.6 ns, and skew from 0.2 ns between group medians to 1.5 ns.

Next pass
---------

* Design repair and timing repair on the routed chip's extracted wires, as
  the lane's ECO stage does, and the clock groups balanced again there.
* Global routing with the repair in place and leave to stay congested, so
  that repeaters land where rows exist.
* Less demand at the crossing: the band's read buses and the estimator's
  lane ports meet there, and spreading the estimator along the spine would
  free the tracks that the detours took.

Sign-off
--------

The first full ``signoff run`` at the chip (``make top-signoff``, 8 cores,
about 60 minutes) passed LVS, grid, IR drop, antennas, macros, placement,
equivalence, structure, gate-level simulation, bench, coverage, mutants and
the levels check against the lane's passing run. It missed setup (-12.282 ns)
and hold (-2.220 ns worst, shift mode), slew, capacitance and one clock
fanout, clock slew and port-register skew, the port budgets, the cell count,
six unlisted crossings (listed since), 42 pad nets on TopMetal2, and two
Metal2 density rules. The own scripts on the same netlists and parasitics:

================  =====================================================
Script            Result
================  =====================================================
clock tree        insertion 7.666 ns, skew 2.649 ns (slow corner), fail
flat timing       func setup -12.472 ns, shift hold -2.281 ns, fail
scan flush        four chains of 3,655 flops, pass
reset simulation  scan_out[0] and [2] unknown after reset, fail
utilization       41.6% at synthesis, 51.1% laid out, fail (start)
electromigration  lane Metal1 rails 122.8%, chip VSS 104.0%, fail
================  =====================================================
