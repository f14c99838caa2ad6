Release 1.1 runs
================

Each release run is one ``make signoff`` in a fresh clone of the main line,
with build/ a link to an empty folder, four threads for each lane stage,
eight for the chip's and the step counts of flow/signoff.mk. The run builds
both levels and the late change's ECO of each to GDS, runs ``signoff run
--record`` on the four configurations, and then the own checks of both pairs.
The clones have no lock folder beside them, so the lock check reads N/A
there; ``signoff run --only lock`` in the project's own checkout compares it.

Run 1 (c1e31e0)
---------------

Run 1 built lane 10, top 22, late 11 (the truncating late change on lane 10)
and chip late 3 in 2 h 43 min. Lane 10 is lane 9 again, figure for figure.

==================  ===============================  ==========================================
Configuration       Verdict                          What failed
==================  ===============================  ==========================================
``corr_lane``       SIGNOFF PASS (27 checks)
``corr_lane_eco``   SIGNOFF PASS (30 checks)
``anticosti``       SIGNOFF FAIL (25 passed)         slack and clocks: their pending rows match
                                                     nothing; electrical: one pad pin (open under
                                                     its row); routing: the tool row
``anticosti_eco``   SIGNOFF FAIL (26 passed)         as ``anticosti``
==================  ===============================  ==========================================

The own checks passed at all four levels but the clock tree's skew at the
slow corner in func mode (both pairs)::

  clock_tree func slow insertion_ns 2.790 at u_est.recip_pending_exponent[3]$_DFFE_PP_/CLK
  clock_tree func slow earliest_ns 2.013 at u_est.u_ring.rest[2][29]$_DFF_P_/CLK
  clock_tree func slow skew_ns 0.699 over 13970 sinks
  clock_tree func slow top_skew_ns 0.528 (budget 0.25)
  clock_tree func slow FAIL skew 0.699 ns over 0.6 ns

Setup, hold and the clock checks passed with room: setup +0.219 ns and hold
+0.081 ns (flat timing gave the same), port skew 1.166 ns in shift mode
against 1.2 ns, clock slew 93 ps. The sign-off ECO stage took setup from
-0.144 ns to +0.220 ns on sign-off's parasitics in its first pass, with six
cells new or resized and 18 nets routed again; its shift pass and second
func pass changed nothing.

Pad slew
~~~~~~~~

Sign-off read one pin over its slew limit in both modes::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_scan_in_3/p2c 1.382 ns (at most 1.2)

The ``scan_in[3]`` pad at the south edge drives the ``scan_in`` pin of
``u_lane3`` and its antenna diode 2.34 mm away, with no buffer. The chip ECO
keeps pad nets from repeaters in func mode, because their wires cross the
core margin, which has no rows, and only pads with more than eight loads got a
buffer inside the core (``scan_en`` and ``test_mode``). The sign-off ECO
stage leaves pad drivers alone. Top 20 had the same net, short of the limit.
Of the chip's pad inputs, ``scan_in[2]`` (2.12 mm) and ``scan_in[3]`` reach
more than 1.2 mm; the sample inputs reach at most 1.14 mm.

Fix (973ec7b): a pad input whose farthest load lies more than 1.5 mm away
also gets a buffer inside the core in the ECO's final pass, and design repair
then drives the long wire from it.

Clock skew
~~~~~~~~~~

The latest sinks are the registers behind the estimator's main clock gate
(645 registers): seven buffer levels under the gate, 2.534 to 2.790 ns late.
The earliest are the ring's registers behind their own gate, from 2.236 ns
late (2.013 ns early). Traced on sign-off's netlists and SPEF at the slow
corner:

==============================  ============  ====================
Group                           Sinks         Late arrival (ns)
==============================  ============  ====================
lane registers                  9,496         2.421 to 2.554
free registers                  2,347         2.267 to 2.539
gated registers                 2,124         2.236 to 2.790
behind the main gate            645           2.534 to 2.790
behind the ring's gate          451           2.236 to 2.403
top SRAMs                       3             2.413 to 2.522
==============================  ============  ====================

The tree stage had seen it coming::

  clock balance: u_est.u_gate.u_cell lies 0.237 ns behind the lane registers
  clock balance round 1: target 2.722 ns, 25 buffers

The balance chains only add delay, and their target was the lane registers'
arrival, so a group behind it stayed behind. Fix (0bdeea1): before the groups
are balanced, buffers go ahead of ``clock_lanes`` until the lane registers
reach the latest group's median, and every other group is then balanced to
the lanes. The tree stage run again on top 22's placement put two buffers
there (target 2.722 to 2.987 ns), and the spread of late arrivals over the
top's sinks and lane registers at that stage, on placement parasitics, fell
from 0.509 to 0.346 ns. Insertion grows by the same 0.27 ns, within the
3.5 ns limit.

Pending rows
~~~~~~~~~~~~

Nothing failed under ``anticosti:slack``, ``anticosti:clocks`` and their
late change twins, and under ``anticosti:electrical`` only the pad pin above.
The six rows were dropped at eb31536, before run 2 was started.

Run 2 (0bdeea1)
---------------

Run 2 built lane 11 and late 12 (the lowest-bit late change on lane 11) and
took top 23 to the chip ECO's final pass. Lane 11 is lane 10 again, and
late 12 is late 9 figure for figure (setup +0.204 ns, hold +0.043 ns, 6 of
715 cells moved). Both lane configurations passed, and so did
``signoff run --release`` on each in the same clone (28 and 31 checks, the
record check among them against the figures that run 2 had recorded).

Top 23's tree stage placed the lanes' two buffers as the trial on top 22 had,
and its global route ended with no overflow and the flow's repair at
-0.08 ns (top 22: -0.25 ns). The new pad rule buffered ``scan_in[2]`` and
``scan_in[3]`` besides ``scan_en`` and ``test_mode``::

  eco: pad_buffer_u_pad_scan_in_3 drives the 2 loads of pin_scan_in\[3\], the farthest 2342 um away
  eco: 4 pad input buffers

The ECO's final pass then stopped in its antenna repair::

  [INFO GRT-0012] Found 32 antenna violations.
  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net pad_epoch_strobe

The output registers' pad wires are held from placement on, so that no
repair buffer lands in the core margin, and the pass freed only the input pad
nets that it had held itself. In top 22 no held net broke the antenna rule.
Fix (8671282): the antenna repair frees every held signal net and holds them
again after it.

Run 2 was then continued in the same clone at 8671282 with ``make signoff``,
which rebuilt only what the fix and the late change's copy step touch: the
chip's ECO stage and everything after it, the late change's synthesis and
layout ECO, and every sign-off run and own check.

The continued run rebuilt top 23 from its ECO stage and late 12 again (the
same figures), and the antenna repair of the final pass inserted 50 diodes
and ended with no violation. The sign-off ECO stage then read top 23 at
-0.114 ns on sign-off's parasitics and took it to +0.221 ns in its first pass
(nine cells new or resized, 25 nets routed); its shift pass and second func
pass changed nothing.

==================  =======================  ==========================================
Configuration       Verdict                  Open
==================  =======================  ==========================================
``corr_lane``       SIGNOFF PASS (27)
``corr_lane_eco``   SIGNOFF PASS (30)
``anticosti``       SIGNOFF OPEN (28)        routing: top_layer, the tool row
``anticosti_eco``   SIGNOFF OPEN (29)        routing: top_layer, the tool row
==================  =======================  ==========================================

::

  OPEN  routing      5 of 6 items passed, 512 s
        fail top_layer: 42 nets above TopMetal1: core_clk on TopMetal2 at 2686.000 2685.000 um, ...
  SIGNOFF OPEN anticosti (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, faults, record

Every own check passed at all four levels::

  clock_tree func slow insertion_ns 2.839 at u_est.amp_refl[4]$_SDFF_PP0_/CLK
  clock_tree func slow skew_ns 0.511 over 13970 sinks
  clock_tree func slow top_skew_ns 0.326 (budget 0.25)
  flat_timing func slow setup_slack_ns 0.220 tns_ns 0.000
  flat_timing func fast hold_slack_ns 0.060 tns_ns 0.000
  electromigration anticosti VDD worst 49.9% of its limit: 0.619 mA on Metal5 at (2773.0000, 1591.0000)

``signoff run --release`` passed on ``corr_lane`` (28 checks) and
``corr_lane_eco`` (31 checks) in the clone before the continuation, whose
lane and late change databases the continuation rebuilt unchanged. It was not
run on the chip configurations, which cannot pass it while the tool row is
open.

Clock arrival at the slow corner in func mode, on sign-off's netlists and
SPEF of both levels (a one-off session, runs/anticosti_top23_signoff.txt),
against the specification's budget:

======================================  ========  ===============  ===============
Segment                                 Budget    Top 22           Top 23
======================================  ========  ===============  ===============
pad and input buffer                    0.35 ns   0.191 ns         0.191 ns
trunk to the crossing                   0.85 ns   0.692 ns         0.694 ns
crossing to the lane pins               0.6 ns    0.447 ns         0.710 ns
inside the lane (median, latest)        1.2 ns    1.153, 1.222 ns  1.152, 1.219 ns
crossing to the free registers          \-        1.385 to 1.657   1.615 to 1.933
crossing to the gated registers         \-        1.354 to 1.908   1.612 to 1.954
all core_clk sinks, late                3.5 ns    2.236 to 2.790   2.497 to 2.839
======================================  ========  ===============  ===============

The two buffers ahead of ``clock_lanes`` put the crossing-to-lane segment
0.11 ns over its budget, which the total leaves room for. The lanes' latest
sink is 0.019 ns over the lane's 1.2 ns, and the top's physical skew is
0.326 ns against 0.25 ns.

Run 3 (1fd38a2)
---------------

Run 3 is one ``make signoff`` in a fresh clone of 1fd38a2, the commit that
carries run 2's fix, with an empty build folder. It ran without a stop in
2 h 52 min and built lane 12, late 13, top 24 and chip late 5. Every figure
of the four sign-off runs equals run 2's but the bench's simulation time,
so ``--record`` left runs/signoff.csv unchanged, and every own check gave
run 2's figures at all four levels.

==================  =======================  ==========================================
Configuration       Verdict                  Open
==================  =======================  ==========================================
``corr_lane``       SIGNOFF PASS (27)
``corr_lane_eco``   SIGNOFF PASS (30)
``anticosti``       SIGNOFF OPEN (28)        routing: top_layer, the tool row
``anticosti_eco``   SIGNOFF OPEN (29)        routing: top_layer, the tool row
==================  =======================  ==========================================

``signoff run --release`` passed on ``corr_lane`` (28 checks) and
``corr_lane_eco`` (31 checks) in the clone, each with its own output folder,
after the lane sign-off runs had recorded their figures. The routing check
read the same 42 pad nets on TopMetal2 at top 24 as at top 23, so its tool
rows stand.

Antennas, strict deck
~~~~~~~~~~~~~~~~~~~~~

The strict copy of the kit's antenna deck from the sign-off tool's closing
notes (section ihp-sg13g2) was run once on top 23's finished GDS (13 min)
and on lane 11's GDS (3 min), which run 3 rebuilt unchanged. Both give the
same five gates over the cumulative limit of 200, all inside the lane, and
none at the top's own level. Four lie inside the SRAMs, at 245.5
(``u_acc`` ``A_ADDR[5]``), 228.6 (``u_hist`` ``A_ADDR[6]``), 214.1
(``u_hist`` ``A_ADDR[1]``) and 203.8 (``u_acc`` ``A_DIN[39]``), and one on a
hold buffer's input at 202.7. Sign-off's antenna check (the kit's deck) and
OpenROAD's ``check_antennas`` pass all of them. The closing notes allow up to
about 220, so two sites stand over it in release 1.1's GDS. The cause
(OpenROAD leaves out the SRAM pin's own antenna ratio from its LEF) and a fix
in the lane ECO are recorded in runs/corr_lane_antenna_probe.rst.

Run 4 (d5e09c5), stopped
------------------------

Run 4 was one ``make signoff`` from an empty build folder at d5e09c5, which
added the bench's ``fullscale`` run and diodes at the lane's SRAM inputs
(runs/corr_lane_antenna_probe.rst). Lane 13 passed sign-off (27 checks,
setup +0.236 ns, hold +0.020 ns at the fast corner, mutants 30 of 30). The
chip's tree stage stopped on a hold buffer that detailed placement could not
place (DPL-0036), after its hold repair had inserted 372 buffers on the new
lane views (395 in run 3). The diodes were taken out of the main line again,
so that it builds run 3's layout; the bench's run stays, and changes no
layout.

Sign-off at 8980d98
-------------------

8980d98 is 1fd38a2's flow with the bench's ``fullscale`` run, a satellite
that clips every sample and takes the tap sums through -16384, and the
late change's patch made again for the bench's new case line. ``make
signoff`` in run 3's clone, moved to 8980d98, rebuilt no layout (the late
change's copy step applied the new patch cleanly) and ran the four sign-off
runs and the own checks of both pairs again. Verdicts and figures equal run
3's, except the lane's mutants, now 30 of 30 at ``corr_lane`` and
``corr_lane_eco`` (18 of 20 in control logic, as before), and the bench's
simulation time. ``signoff run --release`` passed again on ``corr_lane`` (28
checks) and ``corr_lane_eco`` (31 checks).

Before and after
----------------

=========================  ======================  ==============  ==============
Figure                     Full run at c371667     Top 22          Top 23
=========================  ======================  ==============  ==============
setup, func slow           -0.224 ns               +0.219 ns       +0.220 ns
hold, worst                +0.034 ns               +0.081 ns       +0.060 ns
electrical                 14 slew, 3 capacitance  1 slew (pad)    none
clock slew, typical        158 ps                  93.1 ps         94.5 ps
port skew, shift           1.232 ns                1.166 ns        0.977 ns
clock tree insertion       3.536 ns                2.790 ns        2.839 ns
clock tree skew, slow      1.006 ns                0.699 ns        0.511 ns
flat timing, func slow     -0.224 ns               +0.219 ns       +0.220 ns
power (workload)           133.2 mW                99.1 mW         99.1 mW
IR drop, chip              0.75%                   0.57%           0.57%
=========================  ======================  ==============  ==============

Run 3 repeats every figure of the table's last column. What was not run:
``signoff run --release`` on the chip configurations, which cannot pass it
while the tool row is open.
