Runs
====

Every run that decided something, in order. Slack is setup at the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5% derates and 0.619 ns of
uncertainty on ``core_clk`` (the 0.4 ns pre-tree allowance included), on ideal
clocks. Hold is at the fast corner before any hold repair. No run has reached
global routing, so overflow is the global placer's routability estimate and
no DRC has been run. Area is placed standard-cell area without macros, pads
and fillers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit (RTL)
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - lane 1
     - ``corr_lane``
     - 9badd2b (7059de2)
     - placement
     - -0.234
     - -2.163
     - -0.252
     - not recorded
     - not run
     - 373,879
   * - lane 2
     - ``corr_lane``
     - cfbf2ac (4c815be)
     - placement
     - +0.242
     - 0.000
     - -0.257
     - 0.22% of tiles
     - not run
     - 357,959
   * - top 1
     - ``anticosti``
     - c5c09e8
     - placement
     - -3.640
     - -1034.9
     - -0.263
     - 53% of tiles
     - not run
     - 585,520
   * - top 2
     - ``anticosti``
     - 64d8fed (cfbf2ac)
     - placement
     - -1.814
     - -251.47
     - -0.269
     - 44.7% of tiles
     - not run
     - not recorded
   * - top 3
     - ``anticosti``
     - d154c0f
     - placement
     - -1.811
     - -117.93
     - -0.269
     - 44.3% of tiles
     - not run
     - 577,567
   * - top 4
     - ``anticosti``
     - 5b681cb (5c8a3e5)
     - placement
     - -11.456
     - -6394.0
     - -0.263
     - 41.4% of tiles
     - not run
     - not recorded
   * - top 5
     - ``anticosti``
     - b21cf53
     - placement
     - -2.735
     - -274.69
     - -0.270
     - 45.2% of tiles
     - not run
     - 590,874

Records: lane_outline.rst (lane 1 and the outline), anticosti_floorplan.rst
(top runs). Report excerpts: corr_lane_place.txt (lane 2),
anticosti_place.txt (top 5). Pictures: corr_lane_placed.png,
anticosti_placed.png.

Lane 2 and the top runs after it use the pipelined shape unit and code NCO,
the lane rows placed with every pin column next to the band, and the
estimator's registered multiplier operands. Top 1 had the lanes in the other
rows, with lanes 0 and 1 reaching the band over about 1 mm, and the
estimator before its pipelining.

Top 4 widened the spine and band and fenced the estimator, and lost the
timing-driven placer's sizing on the way (anticosti_floorplan.rst). Top 5 is
the flow of top 3 again, on the RTL with the estimator's 17-bit operands
(7aba720), which fixed the fits that saturated at 2.0 but lengthened the
estimator's gradient paths by about 0.9 ns at placement. No top run meets
the placement gate of -0.365 ns.
