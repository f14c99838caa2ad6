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
