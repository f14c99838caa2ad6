Timer correlation on top 19
===========================

The chip's last ECO pass ends with the flow reading setup at -0.021 ns and
sign-off reading -0.224 ns on the same database, and the sample buffer's data
inputs at 0.8 to 1.1 ns of slew against a limit of 0.595 ns. The own flat
check reads the worst path 0.236 ns later again. This record compares the
three timers on the databases of the full run at c371667 (top 19, lane 7),
read from that run's build folder without change. The sessions below ran
OpenROAD or OpenSTA on two threads, each loading exactly what the tool it
stands for loads, and the own checks ran as make runs them.

The reference session loads what sign-off's timing session loads for func
mode at the slow corner: the same five Liberty files, ``signoff/anticosti/layout/final.odb``,
the slow SPEF read before and after the SDC, ``SIGNOFF_MODE=func``,
``::clock_tree_built`` set, every clock propagated and on-chip variation. It
gives sign-off's figures to the last digit (setup -0.2243 ns, TNS -0.5678 ns,
``u_sbuf_l1.u_macro/A_DIN[48]`` at 1.0968 ns). The other sessions in this
record change one input of that session at a time.

Extraction
----------

The flow's final extraction (``6_final.spef``, written by the last ECO pass)
and sign-off's slow SPEF differ in two header lines only::

  < *DATE "08:36:26 Friday December 25, 2026"
  > *DATE "08:40:58 Friday December 25, 2026"
  < *C_UNIT 1 PF
  > *C_UNIT 1.12 PF

Both are OpenRCX runs of the same rules (the platform's ``rcx_patterns.rules``
equals the kit's ``IHP_rcx_patterns.rules`` byte for byte) with the same cut
resistances (Cont 22 ohm, Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm
in the platform's technology LEF, and the same values set by sign-off).
Sign-off's typical SPEF is the flow's file with only its date changed, and
its fast SPEF carries ``C_UNIT 0.88``. Net by net, every ground and coupling
capacitance is therefore exactly 1.12 times the flow's, and resistance and
vias are equal. The Liberty lists match as well: the standard cells from the
platform, both SRAMs from the kit (sign-off's copy of the 256x64 view is
identical to the kit's), the kit's pads and the lane's views. The flow's SDC
carries the same 5% derates. Only the capacitance scale separates the flow's
last figure from sign-off's.

.. list-table:: Sessions on the final database, func mode, slow corner
   :header-rows: 1

   * - Parasitics in the session
     - Worst setup
     - ``A_DIN[48]`` slew
     - ``A_DOUT[8]`` load
   * - sign-off's slow SPEF (``C_UNIT 1.12``)
     - -0.224 ns
     - 1.097 ns
     - 75.2 fF
   * - the flow's final extraction (``C_UNIT 1``)
     - -0.021 ns
     - 0.985 ns
     - 67.5 fF
   * - the pass's own extraction before its route, so new nets bare
     - +0.105 ns
     - 0.077 ns
     - 3.3 fF
   * - ``estimate_parasitics -placement``, no SPEF
     - +0.056 ns
     - 0.462 ns
     - 27.9 fF

The third row reads ``5_4_eco_final_before.spef`` onto the final netlist.
Nets that the last pass created are not in that file and keep no wire, as
they had none in the pass's session. Its worst endpoint ``u_est.a_product[8]``
reads +0.184 ns there, against the pass's own line
``eco after setup repair slow: setup 0.186 ns``.

Sample buffer inputs
--------------------

Sign-off's 14 slew misses at the slow corner are five sample buffer data
inputs and nine pins of the test mode net, where the pending row counts all
14 as sample buffer inputs::

  u_sbuf_l1.u_macro/A_DIN[48]     0.595200    1.096778   -0.501578 (VIOLATED)
  u_sbuf_l1.u_macro/A_DIN[51]     0.595200    0.786862   -0.191662 (VIOLATED)
  u_est.g_table[1].u_table_gate.u_cell/SCE    2.507400    2.566234   -0.058834 (VIOLATED)
  ANTENNA_161/A                   2.507400    2.547705   -0.040305 (VIOLATED)

Every failing data input is driven by an ``sg13g2_buf_1`` that the last pass
inserted. Its ``repair_design`` ran on a SPEF read back into the session and
warned ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``,
so each net it created carried no wire until the final extraction. It placed
202 such ``wire`` buffers (``[INFO RSZ-0038] Inserted 229 buffers in 251
nets.``), each sized against pin loads alone. The SRAM input rule that follows
reads 0.05 to 0.08 ns on the new nets and buffers none of them (``eco: 47 SRAM
outputs and 0 SRAM inputs buffered``), so the 0.45 ns in the pending row is the
rule's threshold and never a reading. The route then takes each net round
the SRAM, which blocks Metal1 to Metal4.

.. list-table:: Failing data inputs of ``u_sbuf_l1`` (capacitance as the flow extracts it, sign-off's is 1.12 times)
   :header-rows: 1

   * - Pin
     - Driver
     - Route
     - Ground, coupling
     - R
     - Slew: pass, flow final, sign-off
     - Before the pass
   * - ``A_DIN[48]``
     - ``wire19609``, plus a diode
     - 677 um, 6 vias
     - 61.0, 50.9 fF
     - 413 ohm
     - 0.077, 0.985, 1.097 ns
     - 0.468 ns, ``sg13g2_buf_2``
   * - ``A_DIN[52]``
     - ``wire19611``
     - 683 um, 9 vias
     - 66.8, 41.1 fF
     - 481 ohm
     - 0.066, 0.944, 1.052 ns
     - 0.390 ns, ``sg13g2_buf_2``
   * - ``A_DIN[54]``
     - ``wire19612``
     - 621 um, 9 vias
     - 52.0, 47.8 fF
     - 453 ohm
     - 0.072, 0.877, 0.976 ns
     - 0.554 ns, ``sg13g2_buf_2``
   * - ``A_DIN[57]``
     - ``wire19613``, plus a diode
     - 655 um, 10 vias
     - 69.3, 25.5 fF
     - 489 ohm
     - 0.071, 0.844, 0.939 ns
     - 0.318 ns, ``sg13g2_buf_4``
   * - ``A_DIN[51]``
     - ``wire19610``, plus a diode
     - 611 um, 9 vias
     - 62.8, 15.8 fF
     - 450 ohm
     - 0.076, 0.708, 0.787 ns
     - 0.430 ns, ``sg13g2_buf_2``

The term that takes these pins from under 0.45 ns to 1.1 ns is the pass's
own repair: a ``sg13g2_buf_1`` chosen for a net without wire, which the route
then loads with 80 to 112 fF. Sign-off's capacitance scale adds only 0.08 to
0.11 ns on top, and the flow's own final extraction already reads all five
over the limit.

.. list-table:: Candidate terms on ``A_DIN[48]``
   :header-rows: 1

   * - Term
     - Effect
   * - sign-off's ``C_UNIT 1.12``
     - 0.985 to 1.097 ns, ground and coupling alike
   * - coupling
     - 50.9 of 111.9 fF, grounded in full by both timers
   * - via resistance
     - equal in both, 6 vias of 20 ohm in 413 ohm
   * - Liberty
     - equal lists, no effect
   * - derates
     - the same SDC, and slew is not derated
   * - the pass's re-route
     - the net did not exist before the pass, whose input read 0.468 ns at this pin
   * - bare or estimated parasitics
     - 0.077 ns bare, as the pass read it, 0.462 ns by placement estimate

The nine other pins hang on ``pad_buffer_u_pad_test_mode_out``, one
``sg13g2_buf_8`` that the same pass put beside the test mode pad for 53
loads along the spine. There the scale decides: 2.33 ns in the flow's
extraction, 2.57 ns at sign-off, against 2.507 ns.

Note that the kit's SRAM Liberty does give the limits (``max_transition``
0.5952 ns on ``A_DIN``, ``max_capacitance`` 0.064 pF on the outputs), and the
flow reads them, so the comment in flow/anticosti/eco.tcl that says otherwise
is wrong.

SRAM outputs
------------

``A_DOUT[8]``, ``[9]`` and ``[10]`` of ``u_ref`` each got a ``sg13g2_buf_4``
halfway to the far load. The pins are on the macro's south edge and the loads
north of it, so the halfway point fell inside the macro and legalization put
each buffer north of it, 22 um from its load. The SRAM still drives 295 to
347 um of wire round the macro, 64.2, 62.9 and 60.8 fF as the flow extracts
it (67.5 fF with the buffer's pin on ``A_DOUT[8]``, over 64 fF already) and
75.2 fF at sign-off's scale. Before the pass the direct net of ``A_DOUT[8]``
had 57.7 fF.

Failing setup paths
-------------------

The 111 nets of the 8 failing paths hold 572.2 fF of ground and 508.0 fF of
coupling capacitance in the flow's extraction, 640.9 and 569.0 fF at
sign-off, and 15,830 ohm in both. The timer grounds coupling, so both terms
count in full. The scale costs each path 0.09 to 0.20 ns. The route costs the
worst path 0.205 ns and the two ``read_l1`` paths 0.27 and 0.24 ns, and the
other five between -0.03 and +0.08 ns.

.. list-table:: Setup slack at the slow corner, func mode
   :header-rows: 1

   * - Endpoint
     - Pass, before its route
     - Flow's final extraction
     - Sign-off
   * - ``u_est.a_product[8]``
     - +0.184 ns
     - -0.021 ns
     - -0.224 ns
   * - ``u_est.a_product[2]``
     - +0.105 ns
     - +0.104 ns
     - -0.089 ns
   * - ``u_wheel.read_l1[4]``
     - +0.286 ns
     - +0.013 ns
     - -0.077 ns
   * - ``u_est.a_product[28]``
     - +0.168 ns
     - +0.120 ns
     - -0.075 ns
   * - ``u_est.a_product[1]``
     - +0.160 ns
     - +0.140 ns
     - -0.061 ns
   * - ``u_est.a_product[5]``
     - +0.134 ns
     - +0.162 ns
     - -0.030 ns
   * - ``u_wheel.read_l1[29]``
     - +0.319 ns
     - +0.083 ns
     - -0.010 ns
   * - ``u_est.step_mantissa[27]``
     - +0.248 ns
     - +0.173 ns
     - -0.003 ns

On the worst path the scale adds 0.191 ns to the data cells and wires and
0.056 ns to the launch clock. Its last net ``u_est.a_scaled[8]`` (312 um, 8
vias, driven by ``sg13g2_a21oi_2``) carried 25.8 fF of coupling in the pass's
extraction and 49.0 fF after the route (54.9 fF at sign-off), and its stage
alone takes 0.170 ns more after the route. The two ``read_l1`` paths each pass
a new ``sg13g2_buf_1`` from the pass at the SRAM output (``wire19630``,
``wire19631``), which drives 54 to 67 fF once routed.

For the flow's last repair to read what sign-off reads, it must time the
corner's own capacitance scale, either sign-off's SPEF of each corner read
with ``read_spef -corner`` or its own extraction written out with the corner's
``C_UNIT``. It must also extract again, or at least estimate, before it judges
the nets that its own repair created.

Flat timing
-----------

The flat check read the standard cells from the kit's ``libs.ref`` (revision
0.1.4), while the flow, the lane's views and sign-off read the platform's copy
(revision 0.1.3). Sign-off's session with the kit's copy in place of the
platform's gives the flat check's figures exactly: slack -0.4464 ns and
arrival 10.0730 ns against 9.8373 ns on ``u_est.a_product[8]``. The lane
netlist and SPEF are sign-off's own (the flat lane's worst internal setup is
the lane run's +0.068 ns), and the SDC, derates and clock propagation are
the same, so the cell Liberty is the whole difference. scripts/read_flat.tcl
now reads the platform's standard cells.

.. list-table:: Flat check before and after, against sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup: kit cells, platform cells, sign-off
     - Hold: kit cells, platform cells, sign-off
   * - func, slow
     - -0.446, -0.224, -0.224 ns
     - +0.182, +0.215, +0.215 ns
   * - func, fast
     - +3.198, +3.244, +3.251 ns
     - +0.017, +0.042, +0.084 ns
   * - shift, slow
     - +4.502, +4.535, +4.540 ns
     - -0.010, +0.034, +0.034 ns
   * - shift, fast
     - +7.947, +7.964, +7.962 ns
     - +0.017, +0.042, +0.084 ns

The worst flat paths with the platform's cells are these:

- func slow setup: ``u_est.u_multiplier_a.partial_middle[5]`` to ``u_est.a_product[8]``, top only.
- func slow hold: ``u_wheel.l1_wdata[62]`` to ``u_sbuf_l1.u_macro/A_DIN[62]``, top only.
- func fast setup: ``u_lane1/u_taps.sum_q[15][15]`` to ``scan_lockup_1_0`` through ``u_lane1/scan_out``, +3.244 ns flat against +3.251 ns at sign-off.
- func and shift fast hold: ``u_lane1/acc_wdata[37]`` to ``u_lane1/u_acc.u_macro/A_DIN[37]``, inside the lane, +0.042 ns (the lane's own run reads +0.043 ns).
- shift slow setup (recovery): ``rst_n`` to ``u_est.ref_wdata[1]``, +4.535 ns against +4.540 ns.
- shift slow hold: ``sample_l2_i[1]`` to ``u_capture.pin_l2[5]``, top only.
- shift fast setup (recovery): ``rst_n`` to ``u_est.ref_wdata[1]``, +7.964 ns against +7.962 ns.

The kit's later cell Liberty reads the estimator's path 0.22 ns slower and
shift hold at the sample pads negative. Nothing in the project times with it
now.

Lane views against the flat lane
--------------------------------

For every pin of the four lanes, the worst setup and hold path through it was
found flat (``find_timing_paths -through`` the hierarchical pin) and in
sign-off's session with the lane's view (through an output pin, or ending at
an input pin). Positive differences mean the view is kinder than the layout.

.. list-table:: View minus flat, median over the lane pins, func mode
   :header-rows: 1

   * - Check, corner
     - Outputs, 672 pins
     - Inputs, 844 pins
     - Tightest lane pin, flat against view
   * - setup, slow
     - +0.166 ns
     - +0.192 ns
     - ``u_lane2/est_evt_pi[31]``, +0.977 against +1.156 ns
   * - hold, slow
     - -0.146 ns
     - +0.032 ns
     - ``u_lane0/est_evt_epoch[5]``, +0.583 against +0.484 ns
   * - setup, fast
     - +0.004 ns
     - +0.056 ns
     - ``u_lane1/scan_out``, +3.244 against +3.251 ns
   * - hold, fast
     - -0.004 ns
     - +0.031 ns
     - ``u_lane0/est_evt_epoch[5]``, +0.185 against +0.177 ns

At the slow corner the view is kinder in setup on every lane pin, by up to
0.45 ns among the 50 tightest. The tightest input is ``u_lane1/cfg_floor[0]``
at +0.951 ns flat against +1.326 ns in the view. In hold it is kinder on 721
of the 840 inputs at slow and on 833 at fast, by up to 0.157 ns, and the
tightest input holds +0.508 ns flat (fast corner). No lane crossing path fails either way,
so the chip's sign-off is kinder than the layout by these amounts but passes
on both. Four terms make the difference:

- Parasitics. write_views.tcl reads the flow's ``6_final.spef`` with
  ``C_UNIT 1`` for every corner, while sign-off's lane SPEF scales it by 1.12
  at slow and 0.88 at fast. A slow view written on sign-off's slow SPEF halves
  the output difference in setup (median +0.088 ns).
- Clock slew. The output arcs are indexed by load alone, and the views leave
  the clock port without a driver, so the lane's insertion delay is taken at
  an ideal edge. The chip brings 0.18 ns of slew to the lane clock pins at the
  slow corner and 0.11 ns at fast. Views written on sign-off's SPEF and with
  ``set_input_transition`` of those values on ``core_clk`` leave no output
  more than 0.02 ns kinder than the flat lane in setup at either corner, and
  none of the 50 tightest more than 0.06 ns kinder in hold (medians -0.003 and
  +0.003 ns at slow).
- Derates. The chip derates the lane's delay arcs by 5%, but a setup or hold
  value is not a delay, so the lane's internal data path and capture clock
  behind an input escape the derates. With every derate removed from both
  sessions, the input setup difference falls from +0.274 to +0.171 ns (median,
  views with the two changes above).
- Input slew. The input checks are scalars, characterized with the lane SDC's
  ``sg13g2_buf_4`` drivers, while the chip brings a median of 0.88 ns and up
  to 2.50 ns of slew to the lane inputs. On ``u_lane1/cfg_floor[0]`` the
  lane's input buffer takes 0.389 ns at 0.805 ns of slew, and without derates
  the view still reads 0.194 ns kinder there. ``set_input_transition`` on the
  inputs in the view session left the scalars unchanged (1.886 ns of setup on
  ``cfg_floor[0]``).

In shift mode the view, written in the flow's mode, has no recovery arcs, and
``u_lane3/rst_n`` reads +6.521 ns of setup against +4.909 ns of recovery flat
(at ``u_lane3/u_shape.div_count[3]``), 1.6 ns kinder but far from failing.
write_views.tcl does write each corner in a session of its own: each views log
reads only its corner's Liberty, a single-corner rewrite reproduced the shipped
slow and fast views byte for byte, and the fast view's clock-to-output (1.128
ns at the smallest load) is the fast corner's, not the slow one's (2.567 ns).

The views would match the flat lane on their outputs if each corner were
written on sign-off's SPEF of that corner and with the chip's clock slew at
the lane pins set on ``core_clk``. The inputs need two more changes: check
values that carry the derates (for example ``set_timing_derate -cell_check``
on the lane instances in the chip's SDC, sized from the lane's internal path
lengths), and either check tables indexed by input slew or a slew limit at the
lane inputs in the chip that the views then assume. Neither was tried here.

Checks
------

``make signoff-cases-flat-timing BUILD=...`` on a folder of its own still
fails the tight case for all three reasons::

  flat_timing func slow FAIL 98356 loaded nets without parasitics, such as the one from u_lane0/_17185_/Y
  flat_timing func slow FAIL setup slack -8.005 ns
  flat_timing func slow FAIL hold slack -8.300 ns

Without ``FLOW_HOME`` the check stops with an error and exit code 1.
``make signoff-flat-timing`` now fails on func slow setup alone (-0.224 ns,
TNS -0.568 ns). The clock tree check reads the same Liberty through
scripts/read_flat.tcl, and its func slow figures move from 3.568 to 3.536 ns
of insertion and from 1.062 to 1.006 ns of skew (34 sinks over 3.5 ns instead
of 39). It still fails.

Not checked: the typical corner, the lane ECO's views, shift mode for the
rebuilt views, and sign-off itself, which was not run. The ECO pass was not
run again, so its state before the route is approximated by its own
extraction read onto the final netlist. The input side of the views has no
fix yet.
