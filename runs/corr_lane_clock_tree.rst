Lane clock tree to its budget
=============================

Run lane 8 builds ``corr_lane`` with a clock tree of the flow's own, from
CTS to GDS and views (``make lane-final lane-views``, four threads), and
signs it off with ``signoff run signoff/corr_lane.toml -j 3``. Its
synthesis, floorplan and placement are lane 7's (the full run at c371667),
copied into the build folder, since the flow of those stages is unchanged.
Run lane 8 ECO takes the late change onto lane 8 (``make eco-synth
eco-lane-layout eco-lane-views``) and signs it off with ``signoff run
signoff/corr_lane_eco.toml -j 3``.

Cause
-----

Lane 7's tree came from the stock builder. It grew a binary H-tree under
each clock gate and under the free registers, with fanouts of one or two on
its upper levels, and then balanced the branches with 22 delay buffers: ten
in series ahead of each SRAM and two at the root of the free registers. The
clock gates hung two buffers below the pin, and the pin's own net ran to
three buffers hundreds of microns apart, so the SDC's driver took 0.15 to
0.17 ns before the first buffer. A flop sat eight to ten cells below the pin
and an SRAM twelve. Every ``sg13g2_buf_16`` stage costs 0.10 to 0.15 ns at
the slow corner, so the lane's registers arrived at up to 1.567 ns against
the 1.2 ns budget. The path to the latest flop, on lane 7's sign-off
parasitics without derates::

  core_clk                       port           late 0.000
  clock_branch_0_09357/X         sg13g2_buf_16  late 0.331
  delaybuf_21_core_clk/X         sg13g2_buf_16  late 0.547
  clkbuf_regs_0_core_clk/X       sg13g2_buf_16  late 0.651
  ...
  clkbuf_leaf_179_core_clk_regs/X sg13g2_buf_16 late 1.491

Change
------

``flow/corr_lane/clock_tree.tcl`` builds the whole tree ahead of the stock
builder, which is then given only the pin's net (``CTS_ARGS``) and skips it.
A root buffer stands at the pin. Each clock gate moves to the centre of its
flops and drives one buffer beside it. The sinks of each branch are split by
place, halving the longer side each time, into leaves of at most seven
(``sg13g2_buf_8``), so that every leaf keeps a place for a flop of the late
change, and every level above takes at most eight ``sg13g2_buf_16``. Nets
that drive buffers or gates are routed on Metal5 and TopMetal1. On the
default thin-layer estimate the hop from the root to the tap bank's gate
alone took 0.17 ns, and the first trial's latest sink 1.45 ns. After the
tree, ``flow/corr_lane/clock.tcl`` estimates clock wires on Metal5 and
delays the free branch by whole buffers until its median lies within half a
buffer of the latest branch, which took two buffers::

  clock balance: clkbuf_free_top/A, 1129 sinks, median 0.819 ns
  clock balance: u_shape.u_gate.u_cell/CLK, 565 sinks, median 1.028 ns
  clock balance: u_taps.u_gate.u_cell/CLK, 680 sinks, median 1.059 ns
  clock balance: clkbuf_balance_1_09358/A, 1129 sinks, median 1.016 ns

The layout was chosen by trial builds in scratch sessions on the same
placement, judged at global routing by the latest sink. Upper nets on Metal4
and Metal5 gave 1.204 ns, on Metal5 and TopMetal1 1.130 ns. Moving the gates
to the centre of their flops and giving the free branch its own top buffer
gave 1.104 ns, and letting each gate drive two buffers beside it instead of
one gave 1.106 ns.

Two runs failed on the way. The first named each buffer and its output net
alike, and a SPEF reader then takes a node of the net for a pin of the
buffer (``pin clock_u_taps_1_40:88 not found``). Sign-off's parasitics check
failed on 397 clock nets, and the flow's own ECO stage had repaired on the
same broken parasitics. Buffers are now ``clkbuf_*`` and nets ``clknet_*``.
The second run missed setup at sign-off by 0.027 ns on ``acc_wdata[43]`` to
``u_shape.prompt_two[4]``: the ECO stage's hold repair had put a 0.64 ns
delay cell for ``u_acc`` ``A_DIN[43]`` on the flop's own output, which also
feeds the shape unit, and the rerouting took more from it, as the stage's
flow setup slack fell from 0.491 to 0.176 ns. ``flow/corr_lane/eco.tcl`` now
repairs with 0.5 ns of setup margin, and the same stage ended at 0.483 ns.

Results
-------

Insertion is the late arrival at the lane's flops and SRAM clock pins from
its ``core_clk`` pin, on each run's sign-off parasitics, with the SDC's
``sg13g2_buf_4`` driver and the 5% derates, as lane sign-off times it. Skew
is the spread of those arrivals. The view figures are the
``max_clock_tree_path`` arcs of the lane's Liberty views, which the chip
reads, without derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane 7
     - Lane 8
   * - cells from pin to a flop
     - 8 to 10 (12 to an SRAM)
     - 6 gated, 7 free and SRAMs
   * - clock buffers
     - 572, 22 of them the builder's delay buffers
     - 399, 2 of them balance buffers
   * - insertion, slow: min / mean / max (ns)
     - 1.460 / 1.511 / 1.567
     - 1.123 / 1.165 / 1.224
   * - insertion at the SRAMs, slow (ns)
     - 1.528, 1.537
     - 1.167, 1.176
   * - insertion, fast: min / mean / max (ns)
     - 0.623 / 0.649 / 0.677
     - 0.497 / 0.522 / 0.550
   * - skew, slow / fast (ns)
     - 0.107 / 0.054
     - 0.101 / 0.053
   * - sign-off clock latency / skew figures (ns)
     - 1.439 / 0.102
     - 1.110 / 0.096
   * - view insertion, slow / typical / fast (ns)
     - 1.234 / 0.810 / 0.582
     - 1.074 / 0.724 / 0.518
   * - view clock pin capacitance (fF)
     - 117
     - 21
   * - flow report, final: latency slow (ns)
     - 1.36 to 1.46
     - 1.05 to 1.13

The latest sink is a tap bank flop. Its path on lane 8's sign-off
parasitics, with derates::

  clkbuf_root/X                sg13g2_buf_16   late 0.168
  u_taps.u_gate.u_cell/GCLK    sg13g2_slgcp_1  late 0.480
  clkbuf_u_taps_gate/X         sg13g2_buf_16   late 0.662
  clkbuf_u_taps_3_1/X          sg13g2_buf_16   late 0.854
  clkbuf_u_taps_2_11/X         sg13g2_buf_16   late 1.052
  clkbuf_u_taps_1_86/X         sg13g2_buf_8    late 1.221

The view gives the chip 1.074 ns at the slow corner, 1.13 ns with the chip's
derate, inside the 1.2 ns budget. Lane sign-off's own conditions, with a
``sg13g2_buf_4`` at the pin and the maximum RC, still put that one sink
0.024 ns over, while the mean is 1.165 ns. Each buffer stage costs 0.15 to
0.18 ns there and the gate 0.26 ns, so the remaining margin has to come from
the levels below the gates: fanouts of about four on the two upper levels,
or wider wires on the upper nets.

Sign-off
--------

The first full sign-off of lane 8 passed 27 checks and failed only
``record``, since its figures had moved from lane 7's in runs/signoff.csv::

  FAIL  record       14 of 17 items passed, 0 s
          fail cell_area_um2: 3.4335e+05, recorded as 3.6319e+05 (within 7.26e+03)
          fail power_mw: 15.891, recorded as 23.229 (within 0.465)
          fail setup_slack_ns: 0.2439, recorded as 0.067933 (within 0.146)

A second full run with ``--record`` gave the same figures, renewed lane
8's rows of runs/signoff.csv and passed::

  SIGNOFF PASS corr_lane: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

Lane 8 ECO ran the late change's layout ECO on lane 8 unchanged. It used 23
spares, put both weight flops of the shape unit on leaves of its gated tree
(``clknet_u_shape_1_29`` and ``clknet_u_shape_1_51``) and moved 8 cells of
the lane. It removed the same 34 cells as late 2 and moved the same cells
less ``_30077_``, so the ``[frozen]`` exceptions of
``signoff/corr_lane_eco.toml`` drop that cell. The goal ``cells_moved`` is
now 715, 3% of lane 8's 23,839 standard cells. Its sign-off with
``--record`` passed::

  SIGNOFF PASS corr_lane-eco: 30 passed; not applicable: lock, rebuilt, levels, record

Neither run compared the lock, which the build folder of these runs did not
reach.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Lane 7
     - Lane 8
     - Late 2
     - Lane 8 ECO
   * - setup slack (ns)
     - +0.068
     - +0.244
     - +0.044
     - +0.058
   * - hold slack (ns)
     - +0.043
     - +0.081
     - +0.039
     - +0.070
   * - clock latency (ns)
     - 1.439
     - 1.110
     - 1.438
     - 1.118
   * - clock skew (ns)
     - 0.102
     - 0.096
     - 0.102
     - 0.082
   * - power, of it clock (mW)
     - 23.2, 12.8
     - 15.9, 5.5
     - 23.2, 12.8
     - 15.9, 5.5
   * - standard cells, area (um2)
     - 24,318, 363,194
     - 23,839, 343,353
     - 24,475, 364,611
     - 23,996, 344,770
   * - cells moved by the ECO
     -
     -
     - 9 of 729
     - 8 of 715

The ECO lane's views give 1.070 / 0.724 / 0.520 ns of insertion at the slow,
typical and fast corners, and its LEF equals lane 8's, which equals lane
7's.

Not run
-------

The chip was not rebuilt on lane 8's views, so the chip's own insertion,
skew and flat timing checks and ``make signoff`` did not run on this tree,
and no release run (``--release``) was made. The chip's
``LANE_CLOCK_LATENCY`` setting still holds lane 6's 1.57 ns, where lane 8's
slow view gives 1.07 ns. The lane's figures here are from one sign-off run
of each configuration and were not repeated from a clean checkout.
