Runs
====

Every run that decided something, in order. Slack is setup at the slow corner
(1.08 V, 125 C) with scan flops, clock gates, 5% derates and 0.619 ns of
uncertainty on ``core_clk`` (the 0.4 ns pre-tree allowance included), on ideal
clocks, until the run reaches the clock tree, and after it with propagated
clocks and extracted parasitics. Hold is at the fast corner, before any hold
repair for placement runs. Overflow is the global placer's routability
estimate up to top 5 and the global router's count (after its rip-up rounds)
from lane 3 and top 6 on. DRC is the router's count and, for lane 3, the kit's
deck in the sign-off run. Area is standard-cell area without macros, pads and
fillers.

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
   * - lane 3
     - ``corr_lane``
     - c102f47 (fff2965)
     - GDS, full sign-off
     - +0.467
     - 0.000
     - +0.099
     - 0
     - 0
     - 394,806
   * - lane 4
     - ``corr_lane``
     - cfb9c15 (092da51)
     - placement
     - -0.372
     - -1.828
     - -0.246
     - 0.10% of tiles
     - not run
     - 323,959
   * - top 6
     - ``anticosti``
     - 4279c97 (b21cf53)
     - global route
     - -3.371
     - -223.7
     - -0.262
     - 715
     - not run
     - 594,151
   * - top 7
     - ``anticosti``
     - toward 9739d10 (3f96f67)
     - global route
     - -1.428
     - -30.54
     - -0.267
     - 1,771
     - not run
     - 636,388
   * - top 8
     - ``anticosti``
     - toward 9739d10 (3f96f67)
     - global route
     - -0.896
     - -99.14
     - -0.267
     - 2,131
     - not run
     - 631,144
   * - top 9
     - ``anticosti``
     - toward 9739d10 (3f96f67)
     - global route
     - -1.379
     - -8.361
     - -0.267
     - 227
     - not run
     - 633,726
   * - top 10
     - ``anticosti``
     - a345c25 (3f96f67)
     - global route
     - -0.013
     - -0.013
     - -0.267
     - 23
     - not run
     - 633,817
   * - scan 1
     - ``anticosti``
     - 5e1d1a1 (b21cf53)
     - global placement, stitched
     - -2.758
     - -271.3
     - -0.267
     - not recorded
     - not run
     - not recorded
   * - top 11
     - ``anticosti``
     - e142acc (c5a1a81)
     - global placement, failed
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - not reached
   * - lane 5
     - ``corr_lane``
     - 3034579 (c5a1a81)
     - GDS, sign-off run
     - +0.101
     - 0.000
     - +0.026
     - 0
     - 0
     - 364,791
   * - top 12
     - ``anticosti``
     - cbcc859 (c5a1a81)
     - placement, stitched
     - -0.053
     - -0.101
     - -0.284
     - not recorded
     - not run
     - 613,692
   * - top 13
     - ``anticosti``
     - 5bca94f (c5a1a81)
     - GDS, sign-off run
     - -12.282
     - -609.7
     - -2.220
     - 67
     - 0 (router)
     - 707,177
   * - lane 6
     - ``corr_lane``
     - ee66971 (c5a1a81)
     - GDS, sign-off run
     - +0.068
     - 0.000
     - +0.043
     - 0
     - 0 (deck)
     - 363,194
   * - top 14
     - ``anticosti``
     - ee66971 (c5a1a81)
     - clock tree (failed)
     - -0.037
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
   * - top 15
     - ``anticosti``
     - 8f05620 to 95f7ba0 (c5a1a81)
     - chip ECO, shift pass (stopped)
     - -0.414
     - -23.967
     - -0.030
     - 0
     - 0 (router)
     - not recorded
   * - top 16
     - ``anticosti``
     - 4cafe8b (c5a1a81)
     - GDS, sign-off run
     - -0.655
     - -31.37
     - +0.027
     - 0
     - 1 (deck)
     - 712,306
   * - top 17
     - ``anticosti``
     - a7ded7a (c5a1a81)
     - GDS, sign-off run
     - -0.437
     - -1.618
     - +0.004
     - 0
     - 0 (deck)
     - 711,319
   * - top 18
     - ``anticosti``
     - 1119f86 (c5a1a81)
     - GDS, sign-off run
     - -0.224
     - -0.568
     - +0.034
     - 0
     - 0 (deck)
     - 712,328
   * - late 1
     - ``corr_lane``
     - 5c4b1c2 (c5a1a81 with the late change)
     - layout ECO, GDS, sign-off run
     - +0.044
     - 0.000
     - +0.039
     - not recorded
     - 0
     - 364,611
   * - lane 7
     - ``corr_lane``
     - c371667 (c5a1a81)
     - full run, sign-off run
     - +0.068
     - 0.000
     - +0.043
     - 0
     - 0 (deck)
     - 363,194
   * - top 19
     - ``anticosti``
     - c371667 (c5a1a81)
     - full run, sign-off run
     - -0.224
     - -0.568
     - +0.034
     - 0
     - 0 (deck)
     - 712,328
   * - late 2
     - ``corr_lane``
     - c371667 (c5a1a81 with the late change)
     - full run, layout ECO, sign-off run
     - +0.044
     - 0.000
     - +0.039
     - not recorded
     - 0
     - 364,611
   * - chip late 1
     - ``anticosti``
     - c371667 (c5a1a81 with the late change)
     - chip ECO on top 18 and late 1, sign-off run
     - -0.224
     - -0.568
     - +0.034
     - 0
     - 0 (deck)
     - 712,328
   * - chip late 2
     - ``anticosti``
     - c371667 (c5a1a81 with the late change)
     - full run, chip ECO, sign-off run
     - -0.224
     - -0.568
     - +0.034
     - 0
     - 0 (deck)
     - 712,328
   * - product 1
     - ``anticosti``
     - 60497f9 (c5a1a81)
     - clock tree, estimator arithmetic mapped on its own
     - +0.090
     - 0.000
     - +0.050
     - not recorded
     - not run
     - 681,106
   * - close 1
     - ``anticosti``
     - 349ae70 (c5a1a81)
     - sign-off ECO on top 19, sign-off timing run
     - +0.051
     - 0.000
     - +0.071
     - not recorded
     - 0
     - not recorded
   * - lane 8
     - ``corr_lane``
     - 265a1a5 (c5a1a81)
     - lane clock tree, sign-off run
     - +0.244
     - 0.000
     - +0.081
     - not recorded
     - 0 (deck)
     - 343,353
   * - lane 8 ECO
     - ``corr_lane``
     - 265a1a5 (c5a1a81 with the late change)
     - layout ECO on lane 8, sign-off run
     - +0.058
     - 0.000
     - +0.070
     - not recorded
     - 0 (deck)
     - 344,770
   * - late 3
     - ``corr_lane``
     - 9fe3b63 (late change rounded to nearest)
     - layout ECO on lane 7, sign-off run, stopped
     - -0.264
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - late 4
     - ``corr_lane``
     - e947973 (late change, lowest bit set)
     - layout ECO on lane 7, sign-off run, stopped
     - -0.058
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
   * - late 5
     - ``corr_lane``
     - dfa27fc (late change, lowest bit set)
     - layout ECO on lane 7, sign-off run
     - -0.005
     - not recorded
     - +0.039
     - not recorded
     - 0 (deck)
     - not recorded
   * - late 6
     - ``corr_lane``
     - 634a267 (late change, lowest bit set)
     - layout ECO on lane 7, sign-off run
     - -0.155
     - not recorded
     - +0.038
     - not recorded
     - 0 (deck)
     - not recorded
   * - late 7
     - ``corr_lane``
     - 634a267 (late change, lowest bit set)
     - layout ECO, stopped in its second repair
     - -0.126 (flow)
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - late 8
     - ``corr_lane``
     - not committed (late change, lowest bit set)
     - layout ECO, changed nets routed alone, stopped
     - not reached
     - not recorded
     - not recorded
     - not recorded
     - 144,441 (router)
     - not recorded
   * - top 20
     - ``anticosti``
     - bd6c6b3 to 76f1bc3 (c5a1a81)
     - chip clock tree, ECO, sign-off ECO, sign-off run
     - +0.062
     - 0.000
     - +0.084
     - 0
     - 0 (deck)
     - 701,681
   * - top 21
     - ``anticosti``
     - b755dbc (c5a1a81)
     - global route on lane 8's views
     - -0.369 (flow)
     - -2.6 (flow)
     - not recorded
     - 0
     - not run
     - not recorded
   * - lane 9
     - ``corr_lane``
     - 689d1db (c5a1a81)
     - synthesis to views, sign-off run
     - +0.244
     - 0.000
     - +0.081
     - not recorded
     - 0 (deck)
     - 343,353
   * - late 9
     - ``corr_lane_eco``
     - 1d35722 (lowest-bit patch)
     - layout ECO on lane 9, changed nets routed alone, sign-off run
     - +0.204
     - 0.000
     - +0.043
     - not recorded
     - 0 (deck)
     - 345,041
   * - late 10
     - ``corr_lane_eco``
     - 5a56cfe (lowest-bit patch)
     - late 9 again from the committed scripts, sign-off run
     - +0.204
     - 0.000
     - +0.043
     - not recorded
     - 0 (deck)
     - 345,041
   * - lane 10
     - ``corr_lane``
     - c1e31e0 (c5a1a81)
     - release run 1, sign-off run
     - +0.244
     - 0.000
     - +0.081
     - not recorded
     - 0 (deck)
     - 343,353
   * - top 22
     - ``anticosti``
     - c1e31e0 (c5a1a81)
     - release run 1, sign-off run
     - +0.219
     - 0.000
     - +0.081
     - 0
     - 0 (deck)
     - 695,674
   * - late 11
     - ``corr_lane_eco``
     - c1e31e0 (truncating patch)
     - release run 1, sign-off run
     - +0.058
     - 0.000
     - +0.070
     - not recorded
     - 0 (deck)
     - 344,770
   * - chip late 3
     - ``anticosti_eco``
     - c1e31e0
     - release run 1, sign-off run
     - +0.219
     - 0.000
     - +0.081
     - 0
     - 0 (deck)
     - 695,674
   * - top 22 tree
     - ``anticosti``
     - 0bdeea1
     - tree stage again on top 22's placement
     - not read
     - not read
     - not read
     - not reached
     - not reached
     - not recorded
   * - lane 11
     - ``corr_lane``
     - 0bdeea1 (c5a1a81)
     - release run 2, sign-off and release runs
     - +0.244
     - 0.000
     - +0.081
     - not recorded
     - 0 (deck)
     - 343,353
   * - late 12
     - ``corr_lane_eco``
     - 0bdeea1 (lowest-bit patch)
     - release run 2, sign-off and release runs
     - +0.204
     - 0.000
     - +0.043
     - not recorded
     - 0 (deck)
     - 345,041
   * - top 23
     - ``anticosti``
     - 0bdeea1, continued at 8671282 (c5a1a81)
     - release run 2, sign-off run
     - +0.220
     - 0.000
     - +0.060
     - 0
     - 0 (deck)
     - 694,073
   * - chip late 4
     - ``anticosti_eco``
     - 8671282
     - release run 2, sign-off run
     - +0.220
     - 0.000
     - +0.060
     - 0
     - 0 (deck)
     - 694,073
   * - lane 12
     - ``corr_lane``
     - 1fd38a2 (c5a1a81)
     - release run 3, sign-off and release runs
     - +0.244
     - 0.000
     - +0.081
     - not recorded
     - 0 (deck)
     - 343,353
   * - late 13
     - ``corr_lane_eco``
     - 1fd38a2 (lowest-bit patch)
     - release run 3, sign-off and release runs
     - +0.204
     - 0.000
     - +0.043
     - not recorded
     - 0 (deck)
     - 345,041
   * - top 24
     - ``anticosti``
     - 1fd38a2 (c5a1a81)
     - release run 3, sign-off run
     - +0.220
     - 0.000
     - +0.060
     - 0
     - 0 (deck)
     - 694,073
   * - chip late 5
     - ``anticosti_eco``
     - 1fd38a2
     - release run 3, sign-off run
     - +0.220
     - 0.000
     - +0.060
     - 0
     - 0 (deck)
     - 694,073
   * - antenna probe
     - ``corr_lane``
     - 921ab3c (c5a1a81)
     - lane 11's placement with SRAM input diodes, rerouted; sign-off's
       layout, antenna and timing checks
     - +0.414
     - 0.000
     - +0.068
     - not recorded
     - 0 (deck)
     - not recorded
   * - lane 13
     - ``corr_lane``
     - d5e09c5 (c5a1a81)
     - release run 4, sign-off run, with SRAM input diodes
     - +0.236
     - 0.000
     - +0.020
     - not recorded
     - 0 (deck)
     - 343,451
   * - top 25
     - ``anticosti``
     - d5e09c5 (c5a1a81)
     - release run 4, stopped in the tree stage (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
   * - lane 14
     - ``corr_lane``
     - 8c4ad71 (c5a1a81)
     - release run 5, sign-off run, outputs loaded for the top's wires
     - +0.076
     - 0.000
     - +0.069
     - not recorded
     - 0 (deck)
     - 345,690
   * - late 14
     - ``corr_lane_eco``
     - 8c4ad71
     - release run 5, sign-off run (FAIL: slack, frozen)
     - -0.096
     - -0.177
     - not recorded
     - not recorded
     - 0 (deck)
     - 347,440
   * - top 26
     - ``anticosti``
     - 8c4ad71 (c5a1a81)
     - release run 5, stopped in the tree stage (DPL-0036)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not recorded
   * - top 26 continued
     - ``anticosti``
     - f56e1fc (c5a1a81)
     - run 5 continued in its clone, sign-off run (OPEN: routing tool row)
     - +0.216
     - 0.000
     - +0.047
     - 0
     - 0 (deck)
     - 706,170
   * - lane 15
     - ``corr_lane``
     - 719266c (c5a1a81)
     - SRAM input diodes, clock pin's at the tree; sign-off run
     - +0.269
     - 0.000
     - +0.112
     - not recorded
     - 0 (deck)
     - 345,520
   * - top 27
     - ``anticosti``
     - 719266c (c5a1a81)
     - lane 15's views, global route with repair (three or four threads)
     - -0.10
     - not recorded
     - +0.05
     - 0
     - not run
     - not recorded
   * - lane 16
     - ``corr_lane``
     - aa503a8 (c5a1a81)
     - release run 6, sign-off run, an output buffer at each lane pin
     - +0.086
     - 0.000
     - +0.106
     - not recorded
     - 0 (deck)
     - 351,923
   * - late 15
     - ``corr_lane_eco``
     - aa503a8
     - release run 6, sign-off run (FAIL: frozen, slack)
     - -0.104
     - -0.299
     - +0.109
     - not recorded
     - 0 (deck)
     - 353,752
   * - top 28
     - ``anticosti``
     - aa503a8 (c5a1a81)
     - release run 6, sign-off run (OPEN: routing tool row)
     - +0.179
     - 0.000
     - +0.084
     - 0
     - 0 (deck)
     - 703,432
   * - chip late 6
     - ``anticosti_eco``
     - aa503a8
     - release run 6, sign-off run (FAIL: levels; OPEN: routing tool row), 0 cells moved
     - +0.179
     - 0.000
     - +0.084
     - 0
     - 0 (deck)
     - 703,432
   * - lane 17
     - ``corr_lane``
     - f67bdac (c5a1a81)
     - lane ECO stage on scaled extraction, built in a clone of its own; sign-off run (FAIL: record only); rebuilt identically by release run 7 at 2a019a6, SIGNOFF PASS
     - +0.351
     - 0.000
     - +0.093
     - not recorded
     - 0 (deck)
     - 352,073
   * - late 16
     - ``corr_lane_eco``
     - 5461a34
     - neighbours move in the ECO's legalization, built on lane 17; frozen, goals and slack; rebuilt identically by release run 7, SIGNOFF PASS
     - +0.095
     - 0.000
     - +0.107
     - not recorded
     - 0 (deck)
     - 353,866
   * - top 29
     - ``anticosti``
     - 2a019a6 (c5a1a81)
     - release run 7, stopped in its sign-off after the sign-off ECO stage left one path
     - -0.262 (stage)
     - -0.262 (stage)
     - +0.075 (stage)
     - 0
     - not run
     - not recorded
   * - top 30
     - ``anticosti``
     - 5a660cf (c5a1a81)
     - release run 8, sign-off run (OPEN: routing tool row)
     - +0.229
     - 0.000
     - +0.075
     - 0
     - 0 (deck)
     - 697,601
   * - chip late 7
     - ``anticosti_eco``
     - 5a660cf
     - release run 8, sign-off run (OPEN: routing tool row), 0 cells moved
     - +0.229
     - 0.000
     - +0.075
     - 0
     - 0 (deck)
     - 697,601
   * - lane 18
     - ``corr_lane``
     - 1d1a117 (c5a1a81)
     - release run 9, sign-off run, SIGNOFF PASS; lane 17 rebuilt identically
     - +0.351
     - 0.000
     - +0.093
     - not recorded
     - 0 (deck)
     - 352,073
   * - late 17
     - ``corr_lane_eco``
     - 1d1a117
     - release run 9, sign-off run, SIGNOFF PASS; late 16 rebuilt identically
     - +0.095
     - 0.000
     - +0.107
     - not recorded
     - 0 (deck)
     - 353,866
   * - top 31
     - ``anticosti``
     - 7d51270 (c5a1a81)
     - release run 9, a buffer beside each far-loaded lane output pin; sign-off run (FAIL: grid and IR, the 339 buffers' supply pins on no net; OPEN: routing tool row)
     - +0.209
     - 0.000
     - +0.079
     - 0
     - 0 (deck)
     - 709,293
   * - chip late 8
     - ``anticosti_eco``
     - 7d51270
     - release run 9, sign-off run (FAIL: grid and IR as top 31; OPEN: routing tool row), 0 cells moved
     - +0.209
     - 0.000
     - +0.079
     - 0
     - 0 (deck)
     - 709,293
   * - lane 19
     - ``corr_lane``
     - be72ada (c5a1a81)
     - release run 10, sign-off run, SIGNOFF PASS; lane 17 rebuilt identically
     - +0.351
     - 0.000
     - +0.093
     - not recorded
     - 0 (deck)
     - 352,073
   * - late 18
     - ``corr_lane_eco``
     - be72ada
     - release run 10, sign-off run, SIGNOFF PASS; late 16 rebuilt identically
     - +0.095
     - 0.000
     - +0.107
     - not recorded
     - 0 (deck)
     - 353,866
   * - top 32
     - ``anticosti``
     - be72ada (c5a1a81)
     - release run 10 (release 1.2), lane pin buffers with their supplies, sign-off ECO stage with the 0.25 ns margin and early registers moved to a leaf; sign-off run (OPEN: routing tool row)
     - +0.306
     - 0.000
     - +0.070
     - 0
     - 0 (deck)
     - 709,528
   * - chip late 9
     - ``anticosti_eco``
     - be72ada
     - release run 10, sign-off run (OPEN: routing tool row), 0 cells moved
     - +0.306
     - 0.000
     - +0.070
     - 0
     - 0 (deck)
     - 709,528
   * - lane 20
     - ``corr_lane``
     - 6c1953a (c5a1a81)
     - release run 11, sign-off run, SIGNOFF PASS; lane 19 rebuilt identically
     - +0.351
     - 0.000
     - +0.093
     - not recorded
     - 0 (deck)
     - 352,073
   * - late 19
     - ``corr_lane_eco``
     - 6c1953a
     - release run 11, sign-off run, SIGNOFF PASS; late 18 rebuilt identically
     - +0.095
     - 0.000
     - +0.107
     - not recorded
     - 0 (deck)
     - 353,866
   * - top 33
     - ``anticosti``
     - 6c1953a (c5a1a81)
     - release run 11 (release 1.2), top 32 up to the sign-off ECO stage, which gave the earliest register a buffer and sized three balance chain buffers; sign-off run (OPEN: routing tool row)
     - +0.278
     - 0.000
     - +0.070
     - 0
     - 0 (deck)
     - 709,559
   * - chip late 10
     - ``anticosti_eco``
     - 6c1953a
     - release run 11, sign-off run (OPEN: routing tool row), 0 cells moved (goal 1,269)
     - +0.278
     - 0.000
     - +0.070
     - 0
     - 0 (deck)
     - 709,559
   * - lane 21
     - ``corr_lane``
     - 01e44b4 (e8ef5e3)
     - run 12 (repaired RTL, trial), sign-off run, SIGNOFF PASS
     - +0.251
     - 0.000
     - +0.117
     - not recorded
     - 0 (deck)
     - 350,640
   * - late 20
     - ``corr_lane_eco``
     - 01e44b4
     - run 12, sign-off run, FAIL (equiv, rtl, frozen): the cone script's wrong edit
     - +0.135
     - 0.000
     - +0.115
     - not recorded
     - 0 (deck)
     - 352,202
   * - top 34
     - ``anticosti``
     - 01e44b4 (e8ef5e3)
     - run 12, sign-off run, FAIL (clocks: slew 190.5 ps at one host clock register; routing tool row open)
     - +0.262
     - 0.000
     - +0.070
     - 0
     - 0 (deck)
     - 720,406
   * - chip late 11
     - ``anticosti_eco``
     - 01e44b4
     - run 12, sign-off run, FAIL (clocks, levels), 0 cells moved
     - +0.262
     - 0.000
     - +0.070
     - 0
     - 0 (deck)
     - 720,406
   * - late 21
     - ``corr_lane_eco``
     - 2cae2d6
     - layout ECO on lane 21 with the fixed cone script and 0.2 ns margin, sign-off run, SIGNOFF PASS, 54 cells moved (goal 722)
     - +0.082
     - 0.000
     - +0.115
     - not recorded
     - 0 (deck)
     - 352,157
   * - close trial
     - ``anticosti``
     - e77382b
     - top 34's sign-off ECO stage again with the clock slew buffer, judged by ``--only clocks,slack`` (both pass, slew 102.9 ps)
     - +0.262
     - not recorded
     - +0.070
     - not recorded
     - not run
     - not recorded
   * - lane 22
     - ``corr_lane``
     - 3e6657b (99e9562)
     - release run 13, lane 21 again (same stage databases), sign-off run, SIGNOFF PASS, ``--release`` PASS
     - +0.251
     - 0.000
     - +0.117
     - not recorded
     - 0 (deck)
     - 350,640
   * - late 22
     - ``corr_lane_eco``
     - 3e6657b
     - release run 13, late 21 again, sign-off run, SIGNOFF PASS, ``--release`` PASS, 54 cells moved (goal 722)
     - +0.082
     - 0.000
     - +0.115
     - not recorded
     - 0 (deck)
     - 352,157
   * - top 35
     - ``anticosti``
     - 3e6657b (99e9562)
     - release run 13, sign-off run, FAIL (parasitics: one net split in the extraction; routing tool row open)
     - +0.092
     - 0.000
     - +0.076
     - 0
     - 0 (deck)
     - 745,000
   * - chip late 12
     - ``anticosti_eco``
     - 3e6657b
     - release run 13, sign-off run, FAIL (parasitics; routing open), 0 cells moved (goal 1,304)
     - +0.092
     - 0.000
     - +0.076
     - 0
     - 0 (deck)
     - 745,000
   * - close trial 2
     - ``anticosti``
     - 8ff477a (99e9562)
     - top 35's sign-off ECO stage again with the pin swap, judged by ``--only parasitics,slack`` (both pass) and the own flat timing check (passes)
     - +0.092
     - 0.000
     - +0.076
     - not recorded
     - not run
     - not recorded
   * - lane 23
     - ``corr_lane``
     - bd06bb4 (99e9562)
     - release run 14, lane 22 again (same stage databases), sign-off run, SIGNOFF PASS, ``--release`` PASS
     - +0.251
     - 0.000
     - +0.117
     - not recorded
     - 0 (deck)
     - 350,640
   * - late 23
     - ``corr_lane_eco``
     - bd06bb4
     - release run 14, late 22 again, sign-off run, SIGNOFF PASS, ``--release`` PASS, 54 cells moved (goal 722)
     - +0.082
     - 0.000
     - +0.115
     - not recorded
     - 0 (deck)
     - 352,157
   * - top 36
     - ``anticosti``
     - bd06bb4 (99e9562)
     - release run 14, top 35 with the pin swap in its first close pass, sign-off run, SIGNOFF OPEN (routing tool row alone)
     - +0.092
     - 0.000
     - +0.076
     - 0
     - 0 (deck)
     - 745,000
   * - chip late 13
     - ``anticosti_eco``
     - bd06bb4
     - release run 14, sign-off run, SIGNOFF OPEN (routing tool row alone), 0 cells moved (goal 1,304)
     - +0.092
     - 0.000
     - +0.076
     - 0
     - 0 (deck)
     - 745,000
   * - lane 24
     - ``corr_lane``
     - b5c419e (99e9562)
     - release run 15, sign-off run, SIGNOFF PASS; the run was stopped after it
     - +0.251
     - 0.000
     - +0.117
     - not recorded
     - 0 (deck)
     - 350,640
   * - lane 25
     - ``corr_lane``
     - b5c419e (99e9562)
     - release run 16, lane 23 again, sign-off run, SIGNOFF PASS, ``--release`` PASS
     - +0.251
     - 0.000
     - +0.117
     - not recorded
     - 0 (deck)
     - 350,640
   * - late 24
     - ``corr_lane_eco``
     - b5c419e
     - release run 16, late 23 again, sign-off run, SIGNOFF PASS, ``--release`` PASS, 54 cells moved (goal 722)
     - +0.082
     - 0.000
     - +0.115
     - not recorded
     - 0 (deck)
     - 352,157
   * - top 37
     - ``anticosti``
     - b5c419e (99e9562)
     - release run 16, top 36 again with the same pin swap, sign-off run, SIGNOFF OPEN (routing tool row alone)
     - +0.092
     - 0.000
     - +0.076
     - 0
     - 0 (deck)
     - 745,000
   * - chip late 14
     - ``anticosti_eco``
     - b5c419e
     - release run 16, sign-off run, SIGNOFF OPEN (routing tool row alone), 0 cells moved (goal 1,330)
     - +0.092
     - 0.000
     - +0.076
     - 0
     - 0 (deck)
     - 745,000
   * - lane 26
     - ``corr_lane``
     - 3522398 (99e9562)
     - release run 17, lane 25 again, sign-off run, SIGNOFF PASS, ``--release`` PASS
     - +0.251
     - 0.000
     - +0.117
     - not recorded
     - 0 (deck)
     - 350,640
   * - late 25
     - ``corr_lane_eco``
     - 3522398
     - release run 17, late 24 again, sign-off run, SIGNOFF PASS, ``--release`` PASS, 54 cells moved (goal 722)
     - +0.082
     - 0.000
     - +0.115
     - not recorded
     - 0 (deck)
     - 352,157
   * - top 38
     - ``anticosti``
     - 3522398 (99e9562)
     - release run 17, core ring's two rings 5 um apart (TM2.bR), same pin swap, sign-off run, SIGNOFF OPEN (routing tool row alone)
     - +0.059
     - 0.000
     - +0.071
     - 0
     - 0 (deck)
     - 745,258
   * - chip late 15
     - ``anticosti_eco``
     - 3522398
     - release run 17, sign-off run, SIGNOFF OPEN (routing tool row alone), 0 cells moved (goal 1,330)
     - +0.059
     - 0.000
     - +0.071
     - 0
     - 0 (deck)
     - 745,258
Lane 6 and top 14 to top 18 are recorded in closure_outline.rst, late 1
(the late change's layout ECO of the lane) in corr_lane_late_eco.rst. Top 15's
WNS and TNS are the routed chip's on the flow's extraction before its ECO,
and its hold the fast corner's there. Top 16 is the full run from an empty
build folder; its lane is lane 6 rebuilt, with the same figures. Lane 7,
top 19, late 2 and chip late 2 are the full run at c371667, one ``make
signoff`` from an empty build folder, which rebuilt lane 6, top 18, late 1 and
chip late 1 with identical netlists (closure_outline.rst, section Full run at
c371667). Chip late 1 and 2, the chip on the lane ECO's views, are recorded
in anticosti_late_eco.rst. Product 1 (anticosti_product_path.rst) is top 19's
synthesis with the estimator's arithmetic mapped on its own, placed and taken
through the clock tree on lane 7's views; the mapping is off in the flow.
Close 1 is the sign-off ECO stage on top 19's routed database, judged by
``signoff run --only timing`` (anticosti_signoff_eco.rst). Lane 8 is lane 7's
placement with the lane's own clock tree, and lane 8 ECO the late change's
layout ECO on it (corr_lane_clock_tree.rst). Top 20 is top 19's placement
with the chip's new clock tree, kit via resistances in the estimates, the
three-pass ECO at bd6c6b3 and the sign-off ECO stage at 76f1bc3, on lane 7's
views, signed off in full (closure_outline.rst, section Release 1.1 trials). Top 21
is that placement on lane 8's views, taken to global route. Lane 9 is
``make lane-final lane-views`` from an empty build folder at 689d1db, which
rebuilt lane 8's figures exactly.
None of these is a full run. Late 3 to late 8 tried the late change without
the step's offset (design review, R23) on lane 7 and are recorded in
corr_lane_late_eco.rst; none passed sign-off, and their patch and scripts
are not in the main line. Late 9 took the step's sticky lowest bit through a
layout ECO on lane 9 whose second repair routes only the nets it changed,
and late 10 repeated it from the committed scripts (corr_lane_late_eco_2.rst);
both passed every sign-off check but the record of release 1.0's figures.
Lane 10, top 22, late 11 and chip late 3 are release run 1, one ``make
signoff`` in a clone of c1e31e0 with an empty build folder, whose late change
still truncated; top 22 tree is its placement through the tree stage of
0bdeea1. Lane 11, late 12, top 23 and chip late 4 are release run 2, started at
0bdeea1 and continued in the same clone at 8671282 after the chip ECO's stop
(anticosti_release_1_1.rst). Lane 12, late 13, top 24 and chip late 5 are release run 3, one
``make signoff`` from an empty build folder at 1fd38a2 without a stop, which
repeated every sign-off figure of release run 2. The antenna probe is lane
11's final placement with a diode in front of each SRAM input whose own
antenna ratio exceeds 20, every signal net routed again, judged by the
sign-off checks named in corr_lane_antenna_probe.rst; it is not a release
run. Lane 13 and top 25 are release run 4 at d5e09c5, with those
diodes in the lane ECO; its chip stopped in the tree stage, and the diodes
were taken out of the flow again. Lane 14, late 14 and top 26 are release run
5 at 8c4ad71 (anticosti_release_1_2.rst), with the new lane views and the
lane's outputs loaded for the top's wires; its chip stopped in the tree stage
and was continued in the same clone at f56e1fc, which is not a release run.
Lane 15 is the lane with the SRAM input diodes as the main line now places
them, built from an empty folder and signed off, and top 27 the chip on its
views through global route, neither in a release run
(corr_lane_antenna_probe.rst, section Release 1.2). The lane views were
compared with the flat lanes on release run 3's databases without a build
(anticosti_lane_views.rst), and the clock budgets were derived on them
(anticosti_clock_budget.rst). Lane 16, late 15, top 28 and chip late 6 are
release run 6 at aa503a8, the first with an output buffer at each lane pin;
lane 17 and late 16 were built in a clone of their own to take the late
change's frozen list from them, and release run 7 at 2a019a6 rebuilt both
identically before its chip (top 29) stopped on the sign-off ECO stage's last
path (anticosti_release_1_2.rst). Top 29's figures are the stage's own, whose
timer matches sign-off's. Lane 17, late 16, top 30 and chip late 7 are
release run 8, one ``make signoff`` from an empty build folder at 5a660cf
without a stop, which rebuilt lane 17 and late 16 identically (release 1.2).
Lane 18, late 17, top 31 and chip late 8 are release run 9, started from an
empty build folder at 1d1a117 and continued in the same clone at 7d51270
with the chip's results from detailed placement on deleted, after the chip's
placement was found to pack its new lane pin buffers in an order that
changed from session to session; lane 18 and late 17 are lane 17 and late
16 again. Top 31's sign-off failed on the buffers' supply pins, which the
placement left on no net (fixed in cff212f). Lane 19, late 18, top 32 and
chip late 9 are release run 10 (release 1.2), one ``make signoff`` from an
empty build folder at be72ada without a stop; lane 19 and late 18 are lane
17 and late 16 again, and top 32 carries the lane pin buffers with their
supplies connected and the sign-off ECO stage's new margin and early
register step (anticosti_release_1_2.rst, section Run 10). Lane 20, late 19,
top 33 and chip late 10 are release run 11, one ``make signoff`` from an
empty build folder at 6c1953a without a stop, the release that release 1.2
is: lane 20 and late 19 are lane 19 and late 18 again, and top 33 is top 32
up to the sign-off ECO stage, whose two clock steps set its insertion and
skew (anticosti_release_1_2.rst, sections Before run 11 and Run 11). Lane
21, late 20, top 34 and chip late 11 are run 12, one ``make signoff`` from an
empty build folder at 01e44b4, the first of the repaired RTL and a trial, not
a release; late 21 is the late change's ECO made again on lane 21 in a clone
of its own, and the close trial top 34's sign-off ECO stage made again on run
12's eco database (anticosti_release_1_3.rst). Lane 22, late 22, top 35 and
chip late 12 are release run 13, one ``make signoff`` from an empty build
folder at 3e6657b without a stop, on the RTL frozen at 99e9562: lane 22 and
late 22 are lane 21 and late 21 again, and top 35 and chip late 12 failed
sign-off on one net's parasitics, so run 13 is not a release
(anticosti_release_1_3.rst, section Run 13). Close trial 2 is top
35's four close passes made again with the pin swap of 8ff477a on run 13's
eco database (same file, Close trial on run 13's databases). Lane 23, late
23, top 36 and chip late 13 are release run 14, one ``make signoff`` from an
empty build folder at bd06bb4 without a stop: the lane pair repeats run
13's, and the chip's first close pass swaps the split pin, so both chip
configurations are open on the routing tool row alone; the late change
pair's own starting utilization check failed (52.3%), as in run 13, so run
14 is not a release (same file, section Run 14). Lane 24 is release run 15
at b5c419e, which was stopped after its lane's sign-off. Lane 25, late 24,
top 37 and chip late 14 are release run 16, one ``make signoff`` from an
empty build folder at b5c419e: they repeat lane 23, late 23, top 36 and chip
late 13, and every own check passes, the late change pair's utilization now
judged on the frozen synthesis and outline; the run was stopped during its
hand-off step (anticosti_release_1_3.rst, section Run 16). Lane 26, late
25, top 38 and chip late 15 are release run 17, one ``make signoff`` from an
empty build folder at 3522398, which ended with exit status 0: the core
ring's two rings stand 5 um apart for the PDK's rule TM2.bR, lane 26 and
late 25 repeat lane 25 and late 24, the chip's layout differs from its
supply grid on (setup +0.059 ns, physical skew 0.261 ns), every own check
passes, and the own TopMetal2 spacing check, run by hand on the run's GDS,
finds no pair (same file, section Run 17).

Records: lane_outline.rst (lane 1 and the outline), corr_lane_route.rst
(lane 3), lane_size.rst (lane 4 and the lane's cell counts),
anticosti_floorplan.rst (top runs). Report excerpts: corr_lane_place.txt
(lane 2), corr_lane_route.txt (lane 3), corr_lane_signoff.txt (lane 5),
anticosti_place.txt (top 10), anticosti_route.txt (top 13), with its record
anticosti_route.rst. Sign-off figures of each full run: signoff.csv.
Pictures: corr_lane_placed.png (lane 5), corr_lane_routed.png (lane 17, release run 7),
anticosti_placed.png (top 10), anticosti_routed.png (top 38, release run 17). Release run 2's
chip sign-off excerpt: anticosti_top23_signoff.txt.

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

Lane 3 is the first lane taken to GDS: scan chain stitched by location, clock
tree, routing, an ECO stage on the routed database and the full sign-off run,
on the RTL before the lane's area rework. Its only sign-off misses were one
SRAM output over its capacitance limit and the fit misses of the bench of
that time, since fixed. Lane 4 placed the first area rework and missed on
the shape unit's Booth recoding, which the next commit registered; the lane
RTL as merged (b525816) has not been placed in this table.

Tops 6 to 10 widened the spine from 180 to 440.16 um for the wires between
the lane pins and the band, fixed the pad-side registers by their pads and
capped the density at the lane pins and in the band gaps; top 10 meets the
placement gate on the estimator of 3f96f67. Its global route clears all but
23 overflow, but the router's detours near the band read -6.584 ns before any
repair, which no run has addressed yet. Scan 1 stitched the chip's four
chains on a copy of top 5's placement. In shift mode every chain hop, each
lockup latch and the scan_out paths had positive setup and hold slack, the
worst setup in shift mode being +1.777 ns on reset pins in the decoder and
the worst hold -0.267 ns on SRAM data pins before any repair.

Top 11 was the first run of the merged flow: the final estimator, the lane
views of lane 3 and the chain stitching inside the placement. It stopped in
global placement when the stitching moved a scan input off a pad register's
output net, which the pad placement had made dont_touch::

  [ERROR ODB-1105] Attempt to disconnect iterm u_host_tx.tx_frame$_DFF_PN0_/SCD of dont_touch net pad_host_tx_frame

The stitching now lifts dont_touch while it works and sets it again after.
The rerun of top 11 with that fix was started but has not finished, so the
placement gate is confirmed only by top 10, on the estimator of 3f96f67 and
without stitched chains. Lane 5 is the lane's current RTL (after the area
rework) through the same flow as lane 3, taken again from its routed database
through the ECO stage, the final report, the views and a full sign-off run.
The ECO now buffers every SRAM output whose load lies further than 150 um
from its pin, halfway along the net (23 outputs), since the kit's Liberty
that the flow reads gives those pins no capacitance limit and sign-off holds
them to 64 fF. Sign-off passed every check but two pending rows that no
longer failed (the SRAM output's capacitance and the record), which were
then removed. Its slack in the table is sign-off's, at the slow corner for
setup and the worst corner for hold. The flow's own report of the same
database reads +0.285 ns setup and +0.038 ns hold (fast), with the
extraction's nominal capacitance.

==========  ==================  ===================
ECO         before (routed)     after (final)
==========  ==================  ===================
setup       +0.680 ns           +0.285 ns
hold slow   -0.070 ns           +0.139 ns
hold fast   -0.061 ns           +0.038 ns
==========  ==================  ===================

Top 12 is top 11 rerun with the stitching fix. The four chains were stitched
after global placement (1,300 top flops each, two or three clock roots with
a lockup latch at each change, 138 to 231 hop buffers), and the placed chip
met the placement gate at -0.053 ns (-0.101 ns TNS), the worst path inside
the estimator's multiplier.

The chip's hold in the table is sign-off's worst over both modes and all
corners. Top 13 is the chip's first pass from synthesis to GDS, on the lane 5 views.
It has the clock trunk and the group-balanced tree, global routing by the
chip's own script, and no repair after the tree stage. Its detailed route
ended with no violation and no antenna, but its timing is far off, because
the nets around the crossing were detoured and nothing repaired them after
global routing (anticosti_route.rst).

The chip's ECO stage was tried on top 13's routed database with three
threads (Chip ECO stage, first trial). On the extracted wires its repair took
setup from -10.588 to -3.709 ns at the slow corner and hold from -1.352 to
-0.197 ns at the fast corner, before the changed nets were routed again.
