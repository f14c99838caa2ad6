The chip's clock tree to its budget
===================================

Run clktop 1 builds the chip's clock tree again on the placement of top 19
(the full run at c371667), with the flow of commit 17157c7, on four threads.
The lane views are those of lane 7 and stay as they are. Every figure below
comes from the clock tree check's own method (``scripts/clock_tree.tcl``,
flat, both netlists, sign-off derates) on the tree stage's database, with
the top's parasitics estimated from placement and the lane's netlist and
parasitics from lane 7's sign-off. "Before" is top 19's own tree database
(``4_cts.odb`` of the full run) read the same way. These are estimates at
the tree stage. Sign-off's extraction of the routed top 19 read the trunk
about 0.2 ns faster than the placement estimate (0.699 against 0.912 ns).

Earliest sink
-------------

The check's earliest sink, ``u_lane3/u_shape.low_product[1]`` at 2.414 ns
(early, slow corner, full run), has one clock path only: from the lane pin
through the lane's shape gate and five buffers. Its late arrival is
2.754 ns, and the derates and the pad's early input account for the rest.
No shorter path and no fault in the script's view was found, so neither the
design nor the script is changed, and the late-clock bad case still fails
the check for all three reasons::

  clock_tree func slow FAIL 13970 sinks over 3.5 ns of insertion delay, such as _57467_/CLK
  clock_tree func slow FAIL skew 1.762 ns over 0.6 ns
  clock_tree func slow FAIL 21163 clock tree pins over 0.01 ns of slew, such as ...

The fault lies in the balance target. Read flat from the full run's
sign-off netlists and parasitics, the lane registers arrive at 2.754 to
2.855 ns (late), 1.33 to 1.43 ns after the lane pins. The flow balanced the
top to 3.28 ns, the lane pins plus ``LANE_CLOCK_LATENCY`` of 1.57 ns, which
was lane 6's insertion at placement. The routed lane's own figure is
1.44 ns (sign-off's ``clock_latency_ns`` of lane 7). The top's free
registers therefore arrived at 3.15 to 3.57 ns, about 0.5 ns after the lane
registers, and the skew of 1.062 ns was mostly that offset.

Changes
-------

Trunk end. The two ``sg13g2_and2_2`` roots are gone. The builder, given its
nets by name, builds below a net that a buffer drives (trial on top 19's
placement), so each tree now starts at an ``sg13g2_buf_16``. The trunk's
last stage drives the lane branch, ``clock_top`` and ``clock_muxes``.

Register tree. The free registers and SRAMs are split by place into the
north arm, the south arm and the two ends of the band. Each region gets a
chain of two ``sg13g2_buf_16`` from the crossing to the middle of its sinks,
and the builder grows a tree of its own from the chain's end. Each SRAM
clock pin joins a leaf net of its region's tree. As macro sinks the SRAMs had
trees of their own, 0.6 to 1.0 ns ahead of the registers.

Test clock muxes. ``clock_muxes`` at the crossing drives a chain of three
``sg13g2_buf_16`` to each mux. As sinks of the clock gates' tree, the first
trial, they sat three levels below it and the sample port registers came
2.4 ns after the core registers in shift mode.

Balance. The target is the lane pins plus 1.44 ns. Delay is added from the
top down: one ``sg13g2_buf_4`` ahead of ``clock_top``, 25 ahead of six of
its seven branches and 23 ahead of 16 of the small clock gates, 49 in all,
against 191 in chains at group roots before. The estimator's main gate and
the SRAMs no longer have a chain.

Figures
-------

=======================================  ===============  ===============
Tree stage, own check's method           Before (top 19)  clktop 1
=======================================  ===============  ===============
insertion, slow                          4.005 ns         3.270 ns
skew, slow                               1.187 ns         0.585 ns
skew, fast                               0.813 ns         0.357 ns
top physical skew, slow (budget 0.25)    0.831 ns         0.324 ns
sinks over 3.5 ns                        2,342            0
stages, crossing to u_core_reset.stage2  AND gate and 13  12 (3 of them
                                         buf_16           buf_4)
balance buffers                          191              49
setup after the tree's repair            1 endpoint       none
hold buffers after the tree              508              354
=======================================  ===============  ===============

Arrival by group at the slow corner (late, ns, median and range):

=================  ======================  ======================
Group              Before (top 19)         clktop 1
=================  ======================  ======================
lane registers     3.140 (3.087 to 3.187)  3.078 (3.024 to 3.125)
free registers     3.576 (3.403 to 4.005)  3.147 (2.983 to 3.258)
gated registers    3.405 (3.257 to 3.521)  3.135 (2.930 to 3.270)
SRAMs of the top   3.526 (3.477 to 3.573)  3.213 (3.137 to 3.216)
=================  ======================  ======================

Arrival by segment at the slow corner against the specification's budget:

======================================  ========  ===============  ===============
Segment                                 Budget    Before (top 19)  clktop 1
======================================  ========  ===============  ===============
pad and input buffer                    0.35 ns   0.199 ns         0.199 ns
trunk to the crossing                   0.85 ns   0.913 ns         0.912 ns
crossing to the lane pins               0.6 ns    0.623 ns         0.562 ns
inside the lane (lane 7's views)        1.2 ns    1.405 ns         1.405 ns
crossing to the free registers          \-        2.464 ns         2.035 ns
======================================  ========  ===============  ===============

At the fast corner the lane registers arrive at 1.602 ns (median) and the
free registers at 1.653 ns, against 1.655 and 1.877 ns before.

In shift mode the sample port registers (``u_capture.pin_*``) arrive at
4.40 ns at the slow corner and the host port registers at 3.71 to 3.82 ns,
against 5.21 and 4.33 to 4.45 ns before, while the core registers on scan
ports arrive at 3.10 to 3.17 ns. The sample clock's own tree behind its mux
spans the whole band and takes about 1.2 ns.

Global route
------------

The chip's global route script (``global_route.tcl``, with its repair) ran on
the tree of clktop 1. Read the same way with global-route parasitics, the
check gives an insertion of 3.107 ns and a skew of 0.567 ns at the slow
corner (1.470 and 0.270 ns at the fast corner), and the top's physical skew
is 0.323 ns. The lane registers arrive at 2.848 ns (median), the free
registers at 2.966 ns, the gated registers at 3.005 ns and the SRAMs at
3.013 ns. The trunk takes 0.835 ns and the crossing to the lane pins
0.431 ns. After the stage's repair the flow reads -0.40 ns of setup and
+0.05 ns of hold, against -0.59 and +0.03 ns at top 19's global route.

What was not run
----------------

Detailed routing, extraction and sign-off were not run on this tree, so the
port skew check in shift mode and the typical-corner clock slew at
``u_capture.word_l1[52]`` are not judged. The trunk's estimate at the tree
stage is 0.2 ns slower than sign-off's, and the lane's insertion is 0.2 ns
over its own budget until the lane is rebuilt, which will then need a new
``LANE_CLOCK_LATENCY``. The top's physical skew, 0.324 ns, is over its
0.25 ns budget, mostly inside the estimator's main gate (645 registers over
1.45 mm of the spine, 0.26 ns of spread).
