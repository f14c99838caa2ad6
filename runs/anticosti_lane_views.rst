Lane views against the flat lanes
=================================

The chip is signed off on the lane's Liberty views, so its slack at every
lane pin is only as true as the views. On release 1.1 (release run 3 at
1fd38a2, lane 12 and top 24) the views read the lane pins kinder than the
flat lanes in setup by a median of 0.21 ns on the inputs and 0.06 ns on the
outputs at the slow corner. This record rebuilds the views and the flat
reference and compares them at every lane pin, on release run 3's databases,
extractions and SDC, which were read and not rebuilt. The comparison is the
new own check ``make signoff-lane-views`` (document Anticosti-MCB sign-off
scripts, section Lane views), and its figures below come from it, run on a
folder that links release run 3's sign-off outputs.

The flat reference
------------------

The flat check read the top's SPEF and then each lane's under its instance
path. OpenSTA keeps one parasitic network for a net that crosses a lane pin,
so the crossing nets lost one side. On ``u_lane0/est_evt_valid`` at the slow
corner the lane side is 0.0209 pF and the top side 0.0211 pF, and the flat
session drove 0.0280 pF of wire. Read with the top's file alone, a net driven
from inside a lane had no wire at all, and an input net driven from the top
had only the top side in every order of reading::

  after top   Net u_lane0/est_evt_valid   Wire capacitance: 0.0000
  after lane  Net u_lane0/est_evt_valid   Wire capacitance: 0.0280
  after top   Net u_lane0/cfg_floor[0]    Wire capacitance: 0.3929-0.3930

``scripts/flat_spef.py`` now joins the two extractions into one file, each
crossing net under the top's name with its lane side joined at the pin
(1,528 lane pins on top 24), and the flat checks read that file. With it the
same net carries 0.0419 pF of wire, the sum of both sides. The joined file
holds 134,168 nets and reads without a warning. Top-only paths keep their
slack exactly (``func`` slow setup +0.220 ns, the sign-off figure).

Causes in the views
-------------------

Each term below was found by timing the lane alone in the view session, and
was measured away before the next was taken:

* Clock slew. The arcs were indexed by load alone at an ideal clock edge,
  and the chip brings 0.08 to 0.10 ns of slew to the lane clock pins. The
  lane's insertion grows by about 0.5 ns for each nanosecond of slew at its
  pin (1.038 ns at 0.05 ns, 1.089 ns at 0.15 ns, slow corner).
* Derates. A check value holds the lane's own data path and capture clock,
  and the chip derates the lane's arcs but not its checks. The checks are now
  measured with the lane's 5% derates in place.
* Input slew. The checks were scalars at the lane SDC's ``sg13g2_buf_4``
  drive, and the chip brings a median of about 0.9 ns and up to 2.5 ns of
  slew to the lane inputs. The checks are now tables over the input slew.
* Reset. The views gave ``rst_n`` a setup check. It now has recovery and
  removal checks, from its paths to the 2,372 asynchronous reset pins.
* Output wire. ``write_timing_model`` drives an output's arc without the
  lane's wire to the pin and gives that wire as the pin's capacitance, which
  the chip lumps at the driver. OpenSTA times a ``set_load`` given after the
  parasitics are read wrongly until they are read again (a lane output of
  0.065 pF read the same slack at every load up to 0.0648 pF), so the arcs
  are measured with each load put into a copy of the extraction at the
  pin's node and the copy read again, and the pin's capacitance is 0. Without the output loads of the lane
  SDC (5 fF), which the first measurement still carried, every output came
  out 25 ps late. The latest and earliest paths to any output differ by at
  most 0.4 ps, so one table serves setup and hold.

The lane's output drive
-----------------------

Four outputs stayed 20 to 23 ps kinder in setup at the slow corner, all with
long top-level wires: ``u_lane3/est_evt_pi[16]`` drives 0.30 pF of wire from
an ``sg13g2_buf_1`` with 1.9 ns of slew, and the view reads the far end's slew
0.07 ns lower than the distributed wire gives. The lane had been built for a
5 fF load on every output, while the top's wires from the lane pins reach
0.29 pF at the slow corner (release run 3's extraction, largest per group:
``est_rd_data`` 0.289, ``est_evt_pi`` 0.255, ``smp_req_valid`` 0.200,
``stat_busy`` 0.051, ``cfg_ready`` 0.006 pF). The lane SDC now loads
``est_*`` and ``smp_req_*`` with 0.3 pF, ``stat_*`` with 0.06 pF, and
``cfg_ready`` and ``scan_out`` with 0.01 pF, so that the lane sizes its
output drivers for the longest wire over its four placements. That change
needs a new lane, so its effect is measured only in the next release run.

Results
-------

View minus flat slack at every lane pin, release run 3's databases; a
positive figure means the view is kinder. Before: release 1.1's views.
After: the new views of lane 12, written by the new script from lane 12's
final database. Both against the joined flat reference.

.. list-table:: Median, kindest and most pessimistic pin, ps
   :header-rows: 1

   * - Mode, corner, check
     - Outputs before
     - Outputs after
     - Inputs before
     - Inputs after
   * - ``func`` slow setup
     - +60 (+77, +48)
     - +4.5 (+23.1, -1.1)
     - +207 (+369, -17)
     - +1.0 (+5.8, -5.1)
   * - ``func`` slow hold
     - -54 (-44, -63)
     - -3.6 (+2.1, -21.4)
     - -4.7 (+177, -121)
     - -2.1 (+5.3, -6.4)
   * - ``func`` fast setup
     - +20 (+35, +16)
     - +0.0 (+4.4, -7.0)
     - +72 (+133, +3.5)
     - +2.3 (+6.0, -0.6)
   * - ``func`` fast hold
     - -18 (-14, -27)
     - +0.1 (+7.3, -5.3)
     - +9.3 (+65, -24)
     - -2.1 (+1.3, -5.6)
   * - ``shift`` slow setup
     - +60 (+77, +48)
     - +4.5 (+23.1, -1.0)
     - +206 (+369, -17)
     - +1.0 (+5.8, -5.1)
   * - ``shift`` slow hold
     - -54 (-43, -63)
     - -3.6 (+2.1, -21.4)
     - -4.5 (+177, -121)
     - -2.1 (+5.3, -6.4)
   * - ``shift`` fast setup
     - +20 (+35, +16)
     - +0.0 (+4.4, -7.0)
     - +71 (+133, +3.5)
     - +2.3 (+6.0, -0.6)
   * - ``shift`` fast hold
     - -18 (-14, -27)
     - +0.1 (+7.3, -5.4)
     - +9.3 (+65, -24)
     - -2.1 (+1.3, -5.6)

Lane pin checks more than 20 ps kinder in the view: before, 1,454 to 1,780
in each mode and corner; after, the four long outputs at the slow corner in
each mode, and none at the fast corner. The check fails on those four::

  lane_views func slow FAIL u_lane3/est_evt_pi[16] setup: view 1.4817 ns, flat 1.4586 ns, 23.1 ps kinder
  lane_views func slow FAIL u_lane3/est_evt_pi[5] setup: view 2.0114 ns, flat 1.9884 ns, 23.0 ps kinder
  lane_views func slow FAIL u_lane3/est_evt_epoch[14] setup: view 1.4715 ns, flat 1.4502 ns, 21.3 ps kinder
  lane_views func slow FAIL u_lane2/est_evt_pi[9] setup: view 1.7108 ns, flat 1.6905 ns, 20.3 ps kinder

Two pins of each lane are timed at the chip only by the bounds that
sign-off asks of asynchronous inputs (``set_max_delay
-ignore_clock_latency``): ``scan_in`` in ``func`` and ``rst_n`` in ``shift``.
Such a bound counts the data path alone, while a view's check subtracts the
lane's clock insertion, so the views read them 1.0 ns kinder at the slow
corner and 0.47 ns at the fast corner (``u_lane0/scan_in``: view 18.938,
flat 17.911 ns; ``u_lane0/rst_n`` in ``shift`` at the fast corner: view
8.698, flat 8.230 ns). Neither carries data in that mode, and the flat check
times both, so the comparison lists them as waived. A Liberty check cannot
hold a bound that leaves the clock out, and replacing either bound by a
clocked one is not what sign-off asks of such inputs.

The bad case, the new views with every lane check derated by 0.9 in the
view session, fails on 213 lane pins (``lane_views func slow FAIL
u_lane2/cfg_floor[1] setup``, 253 ps kinder).

The chip's tree stage on the new views
-----------------------------------------

Top 24's placement was taken through the chip's tree stage (``make do-cts``
in a scratch copy, four threads) on the new views of lane 12. The stage ran
as in release run 3: the same trunk and balance lines (``lane registers at
2.722 ns``), 261 hold endpoints and 395 hold buffers, and detailed placement
with no failure (largest displacement 379.2 um, as before). The clock tree
arcs of the views, now indexed by the clock slew, did not change what the
tree builder balances.

Clock tree arcs before the tree
-------------------------------

Release run 5 (8c4ad71) wrote the views' clock tree arcs as tables over the
clock slew. Before the tree is built, the chip's timer subtracts a macro's
clock tree delay from its checks, and it reads that table at the slew of the
unbuffered clock net, so the chip's placement repair saw the lanes' inputs
fail by up to 1.80 ns (107 endpoints, ``u_lane2/est_rd_valid`` worst) where
release run 3 saw 26 endpoints and no lane pin::

  0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -1.802 | -25.3 | -40.4 | 107 | u_lane2/est_rd_valid
  final |  7 | 154 | 65 | 0 | 29 | +0.0% | -1.540 | -15.2 | -24.0 | 57 | u_lane2/est_rd_valid

  -4.137    2.543   macro clock tree delay

The repair resized 154 gates and inserted 65 buffers for it, against 68 and
19 in release run 3. After the tree the clocks are propagated and these arcs
are not read, so the chip's later stages and its sign-off are not affected.
The arcs are scalars again at the first clock slew (0.05 ns), as
``write_timing_model`` writes them, and on run 5's placement the same path
then reads +1.858 ns (``macro clock tree delay`` 1.038 ns). That change came
after run 5 and has not been through a release run.

The chip built on the new lane
------------------------------

Release run 5 built lane 14 with its outputs loaded for the top's wires,
wrote its views with the new script (clock tree arcs still as tables), and
the same clone, continued at f56e1fc, built the chip on them (top 26). The
own check on that pair, run beside the run's own checks::

  lane_views func slow setup outputs 672 pins, view minus flat median +3.2 ps, kindest +57.3 ps at u_lane2/est_rd_data[25], most pessimistic -2.1 ps
  lane_views func slow setup inputs 840 pins, view minus flat median +0.1 ps, kindest +5.7 ps at u_lane2/blk_epoch[13], most pessimistic -7.2 ps
  lane_views func slow hold outputs 672 pins, view minus flat median -2.9 ps, kindest +0.2 ps at u_lane2/est_rd_data[56], most pessimistic -53.5 ps
  lane_views func slow hold inputs 840 pins, view minus flat median -0.2 ps, kindest +5.9 ps at u_lane0/blk_epoch[4], most pessimistic -5.2 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.6 ps, kindest +39.0 ps at u_lane2/est_rd_data[25], most pessimistic -0.6 ps

The inputs stay within 7.2 ps both ways. The outputs got worse: 81 lane
output checks read more than 20 ps kinder in setup at the slow corner and 94
at the fast corner, all on ``u_lane2`` and ``u_lane3`` and all on the long
wires to the estimator (``est_rd_data`` 62, ``est_evt_pi`` 12), up to
57.3 ps; in hold the same pins read up to 53.5 ps more pessimistic. The view
brings the data to the far end early in both checks. The output arcs are
measured with the load lumped at the pin, while the chip drives its own wire
from the pin with the effective capacitance that it reduces that wire to, so
the lane's own wire resistance between driver and pin never sees the part of
the top's wire that the effective capacitance leaves out. With the larger
drivers that the new loads gave, that part is a larger share of the delay.
The fix to try next is physical: output buffers placed at the lane pins, so
that no lane wire stands between a driver and its pin, or arcs measured into
a resistive load of the top's kind. The output loads stay, since they keep
the lane's output slews within a sensible range; the comparison fails on
them until the arcs follow.

Attempts at the output arcs, each against the joined flat reference:

.. list-table::
   :header-rows: 1

   * - Views
     - Lane outputs
     - Output checks over 20 ps kinder (slow, fast)
     - Kindest
   * - ``write_timing_model``, load index only (release 1.1)
     - 5 fF
     - 672, 382
     - +76.6 ps
   * - measured at the pin, lane 12
     - 5 fF
     - 4, 0
     - +23.1 ps
   * - measured at the pin, lane 14
     - 0.3 pF on the estimator and sample wheel pins
     - 81, 94
     - +57.3 ps
   * - an ``sg13g2_buf_8`` at each output pin, lane 16 (release run 6, top 28)
     - 0.3 pF on the estimator and sample wheel pins
     - 0, 1
     - +21.7 ps (fast), +17.9 ps (slow)
   * - the same on lane 17 (release run 8, top 30)
     - 0.3 pF on the estimator and sample wheel pins
     - 0, 3
     - +22.8 ps (fast), +19.0 ps (slow)
   * - the same on lane 18, and a chip buffer beside each lane output pin
       whose loads lie over 100 um away (release run 9, top 31)
     - 0.3 pF on the estimator and sample wheel pins
     - 0, 0
     - +3.3 ps (slow), +1.2 ps (fast)

Output buffers at the lane pins
-------------------------------

The kindest output of top 26, ``u_lane2/est_rd_data[25]``, was traced in one
session of each kind on release run 5's databases (flat on the joined
parasitics, and the chip on lane 14's views), slow corner, ``func``::

  flat  u_lane2/wire4317/X (sg13g2_buf_8)  0.3064 pF  slew 0.2097  arrival 3.4740
        _35909_/B  wire 0.2232  slew 0.4691  arrival 3.6972;  _35909_/Y 0.6051
  view  u_lane2/est_rd_data[25] (corr_lane)  0.2480 pF  slew 0.2418  arrival 3.5401
        _35909_/B  wire 0.1466  slew 0.3734  arrival 3.6867;  _35909_/Y 0.5626

The lane drove the pin from ``wire4317``, a repeater that design repair had
put in about 300 um inside the lane, with 58 fF of the lane's wire before the
pin. The view brings the far end only 10 ps early, but with a slew of 0.373 ns
where the distributed net gives 0.469 ns, and the first gate of the top then
runs 42 ps faster: 57 ps in all. A view measures the lane's wire with the
chip's load lumped at the pin, and the chip's timer then degrades the pin's
slew over its own wire alone, so the lane wire's resistance never meets the
top's capacitance in the slew at the far end. No table at the pin can carry
that, since it depends on the top's wire.

The fix is the usual one for a hardened block: a driver at each output pin,
so that no lane wire stands between it and the top's wire, and the view's
arc is one cell's arc, as flat timing sees it. The lane ECO stage
(``flow/corr_lane/eco.tcl``) now buffers every output with an
``sg13g2_buf_8`` at its pin before its repairs, packs the buffers from the
core's edge inward in the row nearest each pin, locks them while the
legalizer moves the cells under them, and keeps them from the repairs'
buffer removal. On lane 14's database the legalizer alone had left them 8 to
75 um from their pins (median 63 um), since the sites beside the pins were
taken; packed, they stand 8 to 35 um away (median 25 um), 4 um of it the
core margin. The outputs' new loads stay, and the buffers are sized for them.

On top 28 (release run 6, on lane 16's views) the own check passes at the
slow corner in both modes and fails at the fast corner on one pin,
``u_lane2/est_evt_pi[19]``, 21.7 ps kinder in setup, 1.7 ps over; 42 output
checks at the fast corner and 22 at the slow corner read between 10 and
20 ps kinder, all on the event payload pins (``est_evt_pi``,
``est_evt_pq``) of lanes 2 and 3. Traced at the fast corner::

  flat  u_lane2/output9770/X (sg13g2_buf_8)  0.1799 pF  slew 0.0449  arrival 1.6727
        _50488_/B  wire 0.0719  slew 0.1447  arrival 1.7446;  _50488_/Y 0.1691
  view  u_lane2/est_evt_pi[19] (corr_lane)  0.1748 pF  slew 0.0504  arrival 1.6824
        _50488_/B  wire 0.0554  slew 0.1184  arrival 1.7379;  _50488_/Y 0.1570

The driver is now the pin's buffer, with 5 fF of lane wire before the pin,
and the residue is the same effect on a much smaller scale: the far end's
slew is taken from the pin's in the view (0.118 ns) and from the driver's in
flat timing (0.145 ns), which with the 7 ps of wire makes 19 ps plus the
gate's 12 ps. The miss is 1.7 ps on one of 2,688 output setup checks; the
median stays within 2.6 ps and the most pessimistic pin at -5.4 ps. Three
attempts at the output arcs are recorded above, each with a different cause
removed; the class stays listed with this best figure.

The lane pin wire and the chip's buffers at the lane pins
--------------------------------------------------------

Release run 8 (top 30 on lane 17's views, anticosti_release_1_2.rst) left
three ``est_evt_pi`` outputs 21.5 to 22.8 ps kinder than flat at the fast
corner. Traced on that run's databases and parasitics, in a flat session on
the joined extraction and a session on the chip with lane 17's fast view,
``func``, at ``u_lane3/est_evt_pi[19]``::

  flat  u_lane3/output9770/X (sg13g2_buf_8)  0.1782 pF  slew 0.0362  arrival 1.6760
        _50490_/B  wire 0.0821  slew 0.1621  arrival 1.7581;  _50490_/Y 0.2255
  view  u_lane3/est_evt_pi[19] (corr_lane)   0.1725 pF  slew 0.0409  arrival 1.6842
        _50490_/B  wire 0.0664  slew 0.1359  arrival 1.7506;  _50490_/Y 0.2118

The delay calculator reduces the net to the same kind of model in both
sessions, but from different points: in flat timing from the buffer's
output, with C2 = 0.0181 pF, R = 480 ohm and C1 = 0.1604 pF (effective
0.044 to 0.048 pF); on the view from the lane pin, with C2 = 0.0220 pF,
R = 415 ohm and C1 = 0.1506 pF (effective 0.060 to 0.064 pF). The
difference is the lane's own wire from the buffer to its pin. In the lane's
fast extraction it is two resistors of 48.1 and 45.5 ohm and 6.5 fF: the
routed wire (lane DEF) climbs from the buffer's Metal1 output through Via1
and Via2 to Metal3, drops to Metal2 for an 11 um jog and climbs to the Metal3
pin again, four cuts of 20 ohm and about 30 um of wire. The view's arcs are
measured with the load lumped at the pin, where that resistance only meets the load that the
chip's timer gives the view, which the top wire's resistance shields down to
about 0.06 pF; in flat timing it meets the whole top wire. The far end then
arrives 7.5 ps early with a slew 26 ps sharper, and the first gate of the
top runs 13.7 ps faster.

Over all 672 lane outputs of top 30, the resistance from each output's
buffer to its pin (lane extraction, 42.4 to 94.2 ohm: 652 outputs from 42 to
55 ohm, 20 near 94 ohm as ``est_evt_pi[19]``) times the capacitance of the
top wire from that pin (the chip's extraction at the corner's scale) orders
the pins by how much kinder the view reads them:

.. list-table:: View minus flat at the lane outputs of top 30, ``func``, ps
   :header-rows: 1

   * - Lane wire resistance times top wire capacitance
     - Outputs, fast
     - Setup, fast: median (kindest)
     - Hold, fast: median (most pessimistic)
     - Outputs, slow
     - Setup, slow: median (kindest)
   * - under 2 ps
     - 370
     - +0.2 (+1.9)
     - -0.1 (-1.7)
     - 360
     - +2.2 (+5.2)
   * - 2 to 5 ps
     - 37
     - +1.8 (+6.3)
     - -1.6 (-5.5)
     - 38
     - +4.5 (+7.3)
   * - 5 to 10 ps
     - 241
     - +6.9 (+13.5)
     - -6.0 (-12.1)
     - 121
     - +5.7 (+13.1)
   * - 10 to 15 ps
     - 19
     - +7.6 (+16.4)
     - -7.0 (-14.0)
     - 142
     - +6.7 (+11.9)
   * - over 15 ps
     - 5
     - +21.5 (+22.8)
     - -14.5 (-15.9)
     - 11
     - +12.8 (+19.0)

The view is kinder in setup and more pessimistic in hold by about the same
amount, as a far end that arrives early and sharp makes it. No table at the
pin can hold the term, since it depends on the chip's wire. The lane side
cannot remove it either: a Metal3 pin behind a Metal1 output needs two cuts
(40 ohm), which alone keep the long estimator wires' product near 7 ps.

The fix is on the chip's side, where the load is: the chip's placement
stage (``flow/anticosti/detail_place.tcl``, 1d1a117 and 7d51270) puts an
``sg13g2_buf_8`` beside every lane output pin whose loads lie more than
100 um from it, packed outward from the lane's edge in the spine rows
nearest the pin, locked while the legalizer moves the cells that it lands
on, and kept from the repairs' sizing and buffer removal. The lane pin then
drives only the short wire to that buffer, so that the load that the chip's
timer gives the view is about the load that the view was measured with. On
release run 8's resized placement the stage put 339 buffers in, with their
inputs at most 56.1 um from their pins (about 12 fF of wire with the
buffer's input, about 1 ps with 94 ohm), and setup repair after detailed
placement ran as before (42 endpoints, against 44, final +0.001 ns). The
outputs whose loads lie within 100 um keep their wire (about 0.02 pF,
under 2 ps). The first version took the lanes in the order of their object
handles, which differ from session to session, so that the packing order
and the database changed from run to run (1d1a117: 52.0 um in one session,
56.1 um in another); 7d51270 takes them by name, and two sessions on the
same placement then wrote the same database.

Release run 9 (top 31 on lane 18's views, anticosti_release_1_2.rst) is
the first chip with those buffers (339, the same count and places as on run
8's placement). The own check passed in both modes and at both corners on
both pairs::

  lane_views func slow setup outputs 672 pins, view minus flat median +2.0 ps, kindest +3.3 ps at u_lane1/est_evt_pq[31], most pessimistic +1.7 ps
  lane_views func slow setup inputs 840 pins, view minus flat median +0.9 ps, kindest +5.6 ps at u_lane1/cfg_floor[1], most pessimistic -5.6 ps
  lane_views func slow hold outputs 672 pins, view minus flat median -1.8 ps, kindest -1.1 ps at u_lane0/est_evt_pi[15], most pessimistic -3.0 ps
  lane_views func slow hold inputs 840 pins, view minus flat median -2.2 ps, kindest +5.0 ps at u_lane1/est_rd_addr[3], most pessimistic -7.2 ps
  lane_views func fast setup outputs 672 pins, view minus flat median +0.1 ps, kindest +1.2 ps at u_lane0/est_evt_pi[7], most pessimistic -0.8 ps
  lane_views func fast setup inputs 840 pins, view minus flat median +1.9 ps, kindest +5.8 ps at u_lane3/cfg_floor[3], most pessimistic -2.1 ps
  lane_views func fast hold outputs 672 pins, view minus flat median -0.1 ps, kindest +0.8 ps at u_lane3/est_rd_data[15], most pessimistic -1.1 ps
  lane_views func fast hold inputs 840 pins, view minus flat median -1.6 ps, kindest +2.6 ps at u_lane0/cfg_data[66], most pessimistic -5.4 ps

``shift`` reads the same to 0.2 ps. Against release run 8 the kindest
output fell from +22.8 to +1.2 ps at the fast corner and from +19.0 to
+3.3 ps at the slow corner, and the outputs' most pessimistic hold from
-15.9 to -1.1 ps: the outputs now agree with flat timing within 3.3 ps both
ways, and no pin of either kind reads more than 5.8 ps kinder or 7.2 ps more
pessimistic. The late change's pair is given with the run.

Release run 10 (top 32, release 1.2) repeats this with the buffers' supply
pins connected and the chip's sign-off ECO stage changed: every lane output
within 3.6 ps of flat timing (kindest +3.6 ps at ``u_lane0/est_evt_epoch[3]``,
shift slow), every input within 5.7 ps kinder and 6.4 ps more pessimistic,
in both modes and at both corners (anticosti_release_1_2.rst, section Run
10). Release run 11 (top 33, whose sign-off ECO stage also sized three clock
balance buffers) reads the same extremes: every output within 3.6 ps, every
input within 5.7 ps kinder and 6.4 ps more pessimistic (section Run 11).

What was not run
----------------

The comparisons on the pairs of release runs 8 and 9 (lane 17 and lane 18
and the chips built on their views) are in anticosti_release_1_2.rst with
those runs. The typical
corner's view is written but not compared, since nothing times it. The late
change's views are written by the same script and compared by
``make signoff-lane-views-eco`` on the late change's pair. On run 6's ECO
pair (late 15, whose own sign-off failed, and the chip on its views) that
check passed in both modes and at both corners, kindest +18.5 ps
(``u_lane2/est_evt_pi[17]``, fast).
