Late change, layout ECO of the lane
===================================

Run late 1 takes the late change (document "Anticosti-MCB late change") into
the signed-off lane as an ECO with ``make eco-lane-layout`` and signs it off
with ``signoff run signoff/corr_lane_eco.toml --record -j 4``, the command of
``make eco-lane-signoff``. The start database is the final lane of the
project's full run on commit 4cafe8b (RTL c5a1a81), read from that run's
``eco`` results. Its flow report equals lane 6's (+0.326 ns setup, +0.061 ns
hold at the fast corner), and its own sign-off had not run when the ECO
started. The ECO's flow and configuration are those of the commit with this
record (flow as of d7d7af8), on the patch's synthesis of ``make eco-synth``
(2,372 flops). Every step ran with four threads.

Sign-off passed every check on the filled GDS::

  PASS  equiv        6 of 6 items passed, 50 s
  PASS  frozen       6 of 6 items passed, 64 s
  PASS  slack        42 of 42 items passed, 84 s
  PASS  goals        1 of 1 items passed, 0 s
  PASS  faults       3 of 3 items passed, 100 s
  SIGNOFF PASS corr_lane-eco: 30 passed; not applicable: lock, rebuilt, levels, record

What changed
------------

The cone script compared the patched synthesis with the start netlist by
random simulation and found 29 nets of the lane whose loads the new logic
takes over, all in the smoothing update: the adder's sum bits where the lane
has them and, for the top bits, gates of the word registers' load muxes. The
lane's history mux and subtractor are reused, so the copied logic is the
shift mux, a new adder and the load muxes of the top bits, with the weight
registers' write decode and select. Of 203 copied cells, ABC mapped 156 for
delay. The figures below are sign-off's (``frozen``) unless a step is named.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Of which
   * - added
     - 177
     - 149 cells of the mapped logic and 2 ties for the shape unit's weight
       flops (edit), 24 buffers of the first repair, 2 of the second
   * - spares used
     - 23
     - 16 ``sg13g2_sdfrbpq_1``, 5 ``sg13g2_mux4_1``, 2 ``sg13g2_mux2_1``
       (edit)
   * - removed
     - 41
     - the script deleted 34 cells of the lane's update left without load,
       which the placement item lists; the other 7 of sign-off's count were
       not traced
   * - resized
     - 18
     - cells on the update path, by the two setup repairs
   * - moved
     - 9
     - of the 729 that the goal allows (3% of 24,318)
   * - nets routed again
     - 8,793
     - of 24,220 signal nets whose wires the script destroyed

The two weight flops of the shape unit moved from the lane clock to a leaf of
the shape unit's gated clock, and the other 14 new flops keep the lane clock
leaves of their spares.

Timing
------

Flow figures are the ECO scripts' own, with the flow's extraction and
derates. The update path is the worst path into ``u_shape.word_smooth``.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
     - Update path (ns)
   * - start, flow
     - +0.326
     - +0.196
     - +0.061
     - +0.87
   * - edited and legalized, placement estimate
     - -0.441
     -
     - +0.059
     -
   * - first repair, placement estimate
     - +0.292
     -
     - +0.059
     - +0.29
   * - first route, flow
     - +0.162
     - +0.196
     - +0.056
     - +0.16
   * - final, flow
     - +0.215
     - +0.190
     - +0.055
     - +0.22
   * - final, sign-off
     - +0.044
     - +0.247
     - +0.039
     - +0.044

Sign-off's worst setup path is the update path, from ``u_shape.slot[1]`` to
``u_shape.word_smooth[61]``. Lane 6's sign-off, whose flow
figures the start database repeats, read +0.068 ns setup and +0.043 ns hold.

Earlier runs of the ECO
-----------------------

The first run of the ECO on the same start had a single repair before the
route and no second session. Its sign-off failed three ways before it was
stopped after ``drc``::

  fail setup/func/slow_1p08V_125C: -0.031813 ns (at least 0), u_shape.slot[0]$_DFFE_PN0P_/Q to u_shape.word_smooth[58]$_DFFE_PP_/D
  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hist.u_macro/A_DIN[4] 0.5953 ns (at most 0.5952)
  fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_leaf_39_u_shape.gclk/X 9 (at most 8)

The flow's extraction had read the update path at +0.223 ns. The ECO now
repairs again on the extracted wires of its own route, in a second session
because the timer refused design repair on a SPEF read after placement
estimates (EST-0104), and routes again when that repair changes anything (2
buffers and 7 resized cells in late 1). The shape unit's weight flops now go
on a clock leaf that drives fewer than eight pins. A repair margin of 0.5 ns
in place of 0.3 ns strung 14 rebuffers on an accumulator path and left it at
-0.18 ns, so that run was stopped before routing.

Before that, on the placed lane of the same full run (its ``3_place`` and
``4_cts`` databases, placement estimates), the ECO was taken as far as
legalization and timing repair:

* Copying the patched cones whole, back to registers, gave 771 cells, and 303
  once mapped for delay.
* Taking only nets a few gates behind a register from the lane left the
  subtractor to be copied and the update path at -1.77 ns after repair,
  since the copied cells land wherever the legalizer finds room. Reusing the
  lane's subtractor, with its area-mapped structure and its placement, gave
  -0.115 ns.
* Spare gates in the update path and in the weights' write decode put wires
  of 0.03 to 0.10 pF on them (-0.07 ns at the weight registers), so only mux
  spares are taken.
* With independent random bits only, the script accepted a set of nets for
  which ``signoff --only equiv`` then found 8 registers differing, the top two
  bits of each smoothed word. The patterns now include small signed buses,
  and equivalence passed on every later edit.
* A repair limited to sizing the new cells, with the lane's cells
  ``dont_touch``, reached -1.3 ns, and design repair stopped on buffering a
  net with a ``dont_touch`` load (RSZ-3006).

Run times
---------

=============================================  ============
Step                                           Time
=============================================  ============
cone script (simulation of both netlists)      under 1 min
edit, placement, repair, route, antennas       13 min
second repair, second route, fill              15 min
final report, GDS, lane fill                   2 min
sign-off, ``-j 4``                             22 min
=============================================  ============

What failed or went unchecked
-----------------------------

* The start database's own sign-off was not run here. The figures before
  the ECO are the flow's and lane 6's.
* The lock check had no locked copy to compare with in this checkout (N/A),
  and ``drc`` notes that density was not checked.
* The ``[frozen]`` exceptions and the goal's 729 name the cells of this run.
  Another start database, or any change to the ECO's flow, needs them
  listed again from ``late_removed.txt`` and ``late_moved.txt``.
* The seven removed cells of sign-off's count beyond the script's 34 were
  not identified.
* The chip has not been taken through the new lane's views, and the views
  were not written.
* The lane's electromigration script was not run on the ECO's database.

Runs late 3 to late 8 below tried the late change with a step that has no
offset (design review, R23) on lane 7, each with its own patch and lane ECO
scripts in a separate build folder. None passed sign-off, so neither that
patch nor their script changes are in the main line: the shipped patch still
truncates, and the layout ECO is that of late 2. Their commits are named for
the record only.

Runs late 3 to late 5: the step without its offset
--------------------------------------------------

The truncating step leaves the smoothed shape (2\ :sup:`k` - 1)/2 LSB below
the mean shape under noise, 15.5 LSB at 1/32, and a steady shape up to 31 LSB
above it is never reached (Anticosti-MCB design review, R23). Both runs take
a patch without that offset into the full run's lane, the start database of
late 2 (the ``eco`` results of the full run at c371667, copied read-only),
with the flow of this record unchanged, four threads, and ``signoff run
signoff/corr_lane_eco.toml -j 3`` without ``--record``.

Run late 3 (commit 9fe3b63) rounded to nearest, with bit k-1 of the
difference as the adder's carry-in. With that carry no net of the lane's
adder keeps its function once the weight is set, so the cone script took
over 36 nets (29 in late 2) and copied the top of the adder as well: 263
cells copied, 201 after mapping for delay. On the flow's routed timing the
update path left the lane's subtractor at 5.44 ns and still passed ten copied
gates before the register, 2.69 ns in all, probably because ABC maps the cone
as if every input arrived at once, so the subtractor's last bit enters the
copied carry chain low down. The repair could not buffer the weak ``o21ai``
cells on it (``RSZ-0075 makeBufferedNet failed for driver late_107/Y``).
Sign-off failed on setup and on equivalence::

  FAIL  equiv        5 of 6 items passed, 218 s
        fail registers: 9 of 2372 registers' next states differ from the synthesised netlist: u_shape.word_smooth[14], u_shape.word_smooth[15], u_shape.word_smooth[28], u_shape.word_smooth[30], u_shape.word_smooth[31] and 4 more
  FAIL  slack        41 of 42 items passed, 220 s
        fail setup/func/slow_1p08V_125C: -0.26365 ns (at least 0), u_shape.slot[1]$_DFFE_PN0P_/Q to u_shape.word_smooth[31]$_DFFE_PP_/D; 15 of 4880 endpoints miss, by 2.393 ns in all

The equivalence failure means that the cone script's random patterns let a
place through whose function differs, as happened once before the signed
buses were added. It was not traced further, since the RTL changed. The run
was stopped during ``drc``, after ``lvs`` had passed, because the next patch
had replaced the RTL copy that its remaining checks read.

Run late 4 (commit e947973) sets the step's lowest bit when the shift drops
a nonzero remainder (von Neumann rounding). That is an OR of early bits of
the difference into the adder's lowest step bit, so the lane's adder is
reused as in late 2, and the mean error under noise is 0 rather than
+0.5 LSB. The flow read the update path at +0.163 ns at the end, but sign-off
missed by a little::

  FAIL  slack        41 of 42 items passed, 300 s
        fail setup/func/slow_1p08V_125C: -0.057962 ns (at least 0), u_shape.slot[1]$_DFFE_PN0P_/Q to u_shape.word_smooth[62]$_DFFE_PP_/D; 3 of 4880 endpoints miss, by 0.1179 ns in all

Sign-off notes that the kit's extraction rules are nominal only and that it
takes the slow corner's capacitance as 1.12 times theirs. The flow's own
extraction of late 4's final database, scaled the same way by ``adjust_rc
-cc_factor 1.12 -gndc_factor 1.12``, read the path at -0.06 ns, where it had
read +0.16 ns unscaled. Every check that had run before ``slack`` passed
(design, size, structure, placement, crossings, antenna, frozen, lvs,
parasitics, electrical, corners), and the run was then stopped.

The ECO's extraction (``late_extract`` in
``flow/corr_lane/late_change_procs.tcl``) now scales its capacitance so, and
run late 5 repeats late 4's second session with it: the repair of setup on
the extracted wires, the route if it changed anything, and fill. The first
session extracts nothing, so late 4's edit, placement, first repair and
first route stand for late 5 and were not run again. The repair on the
scaled wires changed 19 cells and the lane was routed again, after which the
scaled extraction read the update path at +0.235 ns and sign-off at
+0.027 ns. Sign-off still failed, on three checks::

  FAIL  equiv        5 of 6 items passed, 140 s
        fail registers: 8 of 2372 registers' next states differ from the synthesised netlist: u_shape.word_smooth[14], u_shape.word_smooth[15], u_shape.word_smooth[30], u_shape.word_smooth[31], u_shape.word_smooth[46] and 3 more
  FAIL  rtl          5 of 6 items passed, 903 s
        fail registers: 1262 of 2344 registers' next states differ from the RTL: acc_address[0], acc_address[1], acc_address[2], acc_address[3], acc_address[4] and 1257 more
        note: 27 registers of the RTL have no partner: u_carrier.wiped_i[0], u_carrier.wiped_q[0], u_fetch.samples_left[0], tag1_index[3], tag1_index[2] and 22 more
  FAIL  slack        41 of 42 items passed, 738 s
        fail setup/func/slow_1p08V_125C: -0.004867 ns (at least 0), acc_rdata[1]$_DFF_P_/Q to acc_wdata[20]$_DFFE_PP_/D; 1 of 4880 endpoints miss, by 0.004867 ns in all

The equivalence failure is in the edit, which late 4 shares: the top two
bits of every smoothed word, as in late 3. The likely cause, which was not
confirmed, is that a carry starting at the new lowest bit (the carry-in, or
the sticky bit) can run up the whole adder, which the cone script's random
patterns seldom make happen, so a place that the script accepts can be wrong
only in those patterns.
With 32,768 patterns in place of 4,096 the script chose 34 places instead of
32, and ``signoff run --only equiv`` on that edit's placed database (with the
``late`` variable pointed at it) failed on the same 8 registers, so more
random patterns are not the fix. The setup miss is on a path of the lane
that the ECO does not change. It starts at ``acc_rdata[1]``, which both
repairs resized, and it was read at +0.235 ns or better on the scaled
extraction, so the scaling does not account for this path's gap. The
``rtl`` check, which late 2 passed with every register paired, found 27
registers of the RTL and 31 of the netlist without a partner here, and its
1,262 differing registers were not examined. The bench on both netlists
(``gatesim``, 22 of 22), coverage, mutants, DRC, LVS, IR drop, clocks and
the goal of at most 729 moved cells passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Late 2 (truncated)
     - Late 3 (nearest)
     - Late 4 (sticky bit)
     - Late 5 (sticky bit, scaled)
   * - nets taken over, cells copied, after mapping
     - 29, 203, 156
     - 36, 263, 201
     - 32, 227, 180
     - as late 4
   * - cells added, spares used, cells removed (edit)
     - 151, 23, 34
     - 199, 20, 43
     - 179, 19, 35
     - as late 4
   * - setup after the edit, placement estimate (ns)
     - -0.441
     - -0.824
     - -0.622
     - as late 4
   * - setup after the first repair (ns)
     - +0.292
     - +0.087
     - +0.271
     - as late 4
   * - setup after the first route, flow (ns)
     - +0.162
     - -0.103
     - +0.186
     - -0.002 (scaled)
   * - cells changed by the second repair
     - 9
     - 14
     - 6
     - 19
   * - setup at the end, flow (ns)
     - +0.215
     - -0.036
     - +0.163
     - +0.235 (scaled)
   * - setup, sign-off (ns)
     - +0.044
     - -0.264
     - -0.058
     - -0.005 (update path +0.027)
   * - hold, sign-off, fast corner (ns)
     - +0.039
     - not read
     - not read
     - +0.039
   * - cells moved (goal at most 729)
     - 9
     - 11
     - 4
     - 9
   * - verdict
     - SIGNOFF PASS
     - FAIL (equiv, slack), stopped
     - FAIL (slack), stopped
     - FAIL (equiv, slack)

The ``[frozen]`` exceptions of ``signoff/corr_lane_eco.toml`` now list the
cells that late 5 removed and moved.

What failed or went unchecked in these runs:

* Late 3, late 4 and late 5 failed as above, and the late change is not
  signed off on this patch. The wrong place of the edit was not traced to a
  cell, and the accumulator path's miss was not repaired.
* The LEF of late 5 differs from the frozen lane's: its obstruction on Metal1
  to TopMetal1 starts at x = 4.655 um in place of 4.8 um, because a routed
  wire now lies on x = 4.8 um. ``make eco-chip-layout`` compares the two and
  would stop.
* The start database's own sign-off was not run again, and the chip was not
  taken through the views of late 5 (``make eco-chip-layout`` not run).
* ``signoff run --record`` was not run, so runs/signoff.csv keeps the
  figures of late 2.
* The lane's electromigration script was not run on either database.

Run late 6: every reused net proved
-----------------------------------

Run late 6 takes the same start database and patched synthesis as late 4 and
late 5 (the sticky lowest bit, 2,372 flops) through ``make eco-lane-layout``
on commits cd9936b and 7fcf35c, with four threads, and signs it off with
``signoff run signoff/corr_lane_eco.toml -j 3``. It mends equivalence, the
RTL check and the LEF comparison that late 5 failed, but not setup.

Equivalence. The cone script took a net of the frozen lane wherever 4,096
random patterns gave it the function of the patched net. Patterns in which a
carry runs the whole width of the update's adder are rare, so a wrong net was
taken for the top bits of the smoothed words. Every reuse is now proved by
z3 on a CNF of both netlists: each leaf of the copied logic for every
register value, each place at rest (new registers at 0), and each set of
places at every register input, macro pin and output after it. The first
version of the proof refused even the full set of places (``the lane's logic
does not give the patched function even with every candidate net
replaced``), because several patched nets can share one frozen net at rest
and the first of them in name order took it. The register inputs are now
offered as places first. On the same inputs the script then reported::

  late_change_cones: 34 nets of the lane taken over by new logic, 253 cells copied, 111 leaves, 91 of them nets of the lane's logic
  late_change_cones: the proof refused 0 places, 4 sets of places and 1 leaves that the random patterns passed
    leaf refused: _01298_

The refused leaf is the patched synthesis's next value of
``u_shape.word_smooth[15]``, which the random patterns never showed the
weight changing. The refusals are the proof failing on the bad proposals
that late 3 to late 5 had used. ``make eco-lane-cones-case`` still stops on
the start netlist with one gate swapped (140 registers differ).

RTL check. ``signoff run --only equiv,rtl`` on the routed database of the
first session (``5_4_late_routed.odb``, with ``-D late=`` pointing at it)
passed both, with every register paired::

  PASS  equiv        6 of 6 items passed, 9 s
  PASS  rtl          6 of 6 items passed, 49 s

The 27 and 31 unpaired registers and the 1,262 differing ones of late 5
therefore followed from the wrong edit. How the check's pairing spread the
eight wrong registers that far was not examined.

Setup. A fresh session that extracts late 5's final database once, scaled by
1.12, read what sign-off had read::

  late change viacheck: setup -0.005 ns (TNS -0.005), hold slow 0.250 ns, hold fast 0.076 ns
  acc_wdata[20]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.20    8.21    0.00 (VIOLATED)
  u_shape.word_smooth[9]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.03    8.00    0.03 (MET)

The same session set the technology LEF's via resistances (20 ohm for Via1 to
Via4) in place of the 2 ohm that the database carries, and commit 7fcf35c
took that into the ECO's extraction as the cause. Extracting again with 2 ohm
gave the same SPEF byte for byte, so the vias do not matter, and 634a267 took
them out again. The cause is ``adjust_rc``: the second extraction of a
session, which gives the session's final figures, was left unscaled. Late 6
shows it (below).

LEF. The first attempt of late 6 blocked the strip between the die's left
edge and the core (x 0 to 4.8 um) on every layer before global routing, which
then stopped::

  violation type: Horizontal congestion
    comment: capacity:0 usage:1 overflow:1
    bbox = (0.0000, 288.0000) - (7.2000, 295.2000) on Layer -
  [ERROR GRT-0116] Global routing finished with congestion.

The router takes a partly blocked gcell at the edge as full. The strip is now
blocked for the detailed router only, around each ``detailed_route``, and
the blockages are removed before the database is written. The LEF written by
``make eco-lane-views`` from late 6 is byte for byte the frozen one
(``cmp`` against the full run's ``views/corr_lane.lef``).

Sign-off of late 6 (``--out build/signoff/corr_lane_eco_6``) passed equiv,
rtl, frozen, bench, gatesim, coverage, mutants, faults, DRC, LVS, IR drop and
the goal (3 cells moved), and failed on setup and on the record of it::

  FAIL  slack        41 of 42 items passed, 541 s
        fail setup/func/slow_1p08V_125C: -0.15502 ns (at least 0), u_shape.slot[1]$_DFFE_PN0P_/Q to u_shape.word_smooth[14]$_DFFE_PP_/D; 7 of 4880 endpoints miss, by 0.5839 ns in all
  FAIL  record       16 of 17 items passed, 0 s
        fail setup_slack_ns: -0.15502, recorded as 0.043605 (within 0.146)

The second session had read that path at +0.060 ns. A fresh session that
extracts late 6's final database once reads -0.155 ns, as sign-off does, and
its SPEF has 1.12 times the capacitance of the one that the second session
wrote at its end (0.0216 against 0.0193 pF on the first net): the second
``adjust_rc`` of a session, with the same factors as the first, scales
nothing. The same holds for late 5, whose final figure (+0.235 ns) was
therefore unscaled. ``late_extract`` now sets the factors back to 1 after
each use, and two extractions in one session then write the same SPEF.

The second session's repair had reached +0.107 ns on the first route's
wires, and the route of every signal net that followed it left -0.155 ns.

Run late 7 kept late 6's edit, placement and first route and ran the second
session again, with the scaling fixed, a margin of 0.2 ns and up to three
turns of repair and full route. The first turn changed 13 cells and read::

  late change round 1: setup -0.126 ns (TNS -0.319), hold slow 0.241 ns, hold fast 0.070 ns

The repair had again reached its margin (+0.204 ns on its own timing) before
the route. The run was stopped in the second turn, because every full route
gave back what the repair gained, and three turns would not have left time
for sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Late 5
     - Late 6
   * - nets taken over, cells copied, after mapping
     - 32, 227, 180
     - 34, 253, 196
   * - cells added, spares used, cells removed (edit)
     - 179, 19, 35
     - 196, 18, 45
   * - setup after the edit, placement estimate (ns)
     - -0.622
     - -0.363
   * - setup after the first repair (ns)
     - +0.271
     - +0.183
   * - setup after the first route, flow (ns)
     - -0.002 (2 ohm vias)
     - -0.035 (20 ohm vias)
   * - cells changed by the second repair
     - 19
     - 7
   * - setup at the end, flow (ns)
     - +0.235 (2 ohm vias)
     - +0.060 (20 ohm vias)
   * - hold at the end, flow, fast corner (ns)
     - not read
     - +0.054
   * - lane cells moved (flow)
     - 9
     - 3
   * - setup, sign-off (ns)
     - -0.005 (``acc_wdata[20]``)
     - -0.155 (update path)
   * - hold, sign-off, fast corner (ns)
     - +0.039
     - +0.038
   * - cells added, removed, resized, moved (sign-off)
     - 205, 38, 19, 9
     - 221, 47, 9, 3
   * - equiv, rtl
     - FAIL, FAIL
     - PASS, PASS
   * - lane LEF against the frozen one
     - differs (x = 4.655 um)
     - equal
   * - verdict
     - FAIL (equiv, rtl, slack)
     - FAIL (slack, record)

Run late 8 tried the second session with an incremental route in place of the
full one: ``global_route -start_incremental`` before the repair, the wires of
the 13 changed cells' nets and of every net to a port or SRAM pin destroyed
(1,102 nets), then ``global_route -end_incremental`` and the detailed router.
A one-off script before it, which destroyed only the 30 nets of the changed
cells, stopped on the router's reading of its own wires::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(859.68, 429.24) end=(851.52, 429.66), layer Metal3 on net cfg_ready

With the port and SRAM nets destroyed as well, the detailed router started
from 144,492 violations and still had 144,441 after its second pass, so the
run was stopped and its script was not committed. The flow on the branch is
late 7's.

The ``[frozen]`` exceptions of ``signoff/corr_lane_eco.toml`` now list the
45 cells that late 6 removed and the 3 that it moved, and the build folder
holds late 6's final database, views and sign-off.

What failed or went unchecked in runs late 6 to late 8:

* The late change is still not signed off. Its best layout, late 6, fails
  setup at sign-off by 0.155 ns on the update path (7 endpoints, all
  ``u_shape.word_smooth``), and the record check with it.
* Both repairs of the second session reached their margin on their own
  timing (+0.107 ns in late 6, +0.192 ns in late 7's first turn) and lost it
  all in the route that followed. A one-off session that repeated late 7's
  first repair on late 6's first route kept the extracted capacitances on
  the repaired path (0.004 to 0.022 pF a net), so the repair's figures do
  not come from lost parasitics. Why every full route gave the gain back was
  not found. The repair could not buffer several cells of the copied logic
  (``RSZ-0075 makeBufferedNet failed`` for ``late_96``, ``late_101``,
  ``late_131`` and ``_29939_``).
* Late 7 was stopped in its second turn and late 8 in its detailed route.
  Neither has a sign-off.
* The chip's ECO stage was not run on late 6's views, although its LEF now
  passes the comparison. The start database's own sign-off, the lane's
  electromigration script and ``signoff run --record`` were not run.
