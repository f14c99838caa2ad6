Chip sign-off ECO stage
=======================

The close variant takes the eco variant's ``6_1_fill.odb`` (top 19, the full run
at c371667) and repairs it on what sign-off times: sign-off's constraints for
each mode (``SIGNOFF_MODE`` func or shift in ``constraints/anticosti.sdc``), the
same Liberty views at the slow, typical and fast corners, and parasitics
extracted as sign-off extracts them. Only the nets that a pass changes are
routed again. Each pass is two sessions, ``signoff_eco_parasitics.tcl`` and
``signoff_eco.tcl``, run by ``make top-close`` at six threads. The passes
below were run with the same scripts through the ``orfs_script`` pattern on a
copy of top 19's databases, so that nothing of the base flow was rebuilt.

Parasitics
----------

Sign-off extracts the final database once with the kit's nominal rules and
scales the capacitance to 1.12 at the slow corner and 0.88 at the fast corner
(``C_UNIT`` in its SPEF), and times the typical corner as well. The flow's
final extraction is the same file with ``C_UNIT`` 1 (Timer correlation of
the chip), so the flow read top 19 about 0.2 ns kinder than sign-off on its
worst path. The stage writes one SPEF a corner with sign-off's scale and reads
each with ``read_spef -corner``.

The platform's RC script also sets the via layers to a tenth of the
technology LEF's resistance (2.0 ohm for 20), and sign-off sets the LEF's
values before it extracts. The stage does the same, but this setting does not
change the extraction: the lane's final database extracted with either value
gave the same SPEF, apart from its date. It changes only the parasitics that
the flow estimates from placement and global routes, which the chip's flow
now takes with the LEF's values (``flow/lib/layer_rc.tcl``).

The Liberty lists were already the same as sign-off's (the platform's cells,
the pads' own Liberty at each corner, the kit's SRAM views and the lane
views).

On top 19's database the stage's own timer (func mode, first pass, before any
edit) and ``signoff run signoff/anticosti.toml --only timing`` (``timing_0``)
agree exactly:

=====================================  ===================  ==================
Figure (func mode)                     stage                sign-off
=====================================  ===================  ==================
setup WNS slow / typical / fast        -0.224, 2.649, 3.251  -0.2243, 2.6487, 3.2510 ns
hold WNS slow / typical / fast         0.215, 0.144, 0.084   0.2153, 0.1440, 0.0837 ns
clock slew at ``u_capture.word_l1[52]``  157.7 ps          157.65 ps
=====================================  ===================  ==================

The 20 worst setup endpoints at the slow corner differ by less than 0.1 ps,
and the 14 pins over their slew limit at the slow corner by less than 0.01%
(``u_sbuf_l1.u_macro/A_DIN[48]`` 1.0968 ns in both). These 14 pins are five
sample buffer data inputs, the ``SCE`` pins of six estimator clock gates and
three antenna diodes on the buffered ``test_mode`` net, not 14 data inputs.
On the first pass's database the stage again read -0.094 ns where sign-off
read -0.0938 ns.

DRT-1010
--------

``extract_parasitics`` orders every wire of the database again. After that,
the detailed router reads the wires with an extended end at lane pins, SRAM
pins and pads as skewed::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(354.72, 1334.47) end=(355.2, 1333.92), layer Metal3 on net net125

The smallest case is top 19's ``6_1_fill.odb`` with one wire destroyed (the
net into ``u_est.a_product[8]``). ``detailed_route`` alone read every wire and
routed the net in 3 minutes with no violation. With ``extract_parasitics``
run first, it stopped on 58 such reads (about 40 nets) before routing. The
odb decoder reads the same wires straight before and after the extraction
(1,907 wires with extended ends, none skewed), so the fault lies in the
router's reading of reordered wires. Every chip ECO pass since top 13
extracted before it routed, which is why it routed every wire again. The
stage therefore never extracts the database that it routes: the extraction
runs in a session of its own and the repair reads its SPEF.

Repair and routing
------------------

A pass sizes the drivers on failing paths and lets ``repair_timing`` size
cells with buffering off (any footprint, since the platform's footprint rule
left the product path at -0.147 ns). It then buffers SRAM pins over their
limits beside the pin, sizes up the driver of other pins over their limits
(``pad_buffer_u_pad_test_mode`` to ``sg13g2_buf_16``), gives the clock buffer
``clkbuf_3_3_0_sample_clock`` (already ``sg13g2_buf_16``) a twin for the four
of its seven loads furthest from it, and puts a delay cell beside each
register input short of hold. New and resized cells are legalized with the
rest locked, the changed nets are routed with ``global_route
-start_incremental`` and ``-end_incremental`` and ``detailed_route``, and fill
and supplies follow.

The first func pass changed 17 cells and routed 79 nets in 355 s of detailed
routing (236, 25 and 17 violations, then none, no antenna violation). The
whole pass took 7 minutes. Every other wire was kept.

Results
-------

Each figure is from ``signoff run signoff/anticosti.toml --only timing`` on the
database named in the first row.

=========================  ================  ========================  ========================
Check                      top 19 (timing_0)  first pass (timing_1)     second func pass (timing_2)
=========================  ================  ========================  ========================
database                   eco/6_1_fill.odb  close/5_6_close_func.odb  close/5_8_close_func.odb
setup, func slow           -0.2243 ns (8)    -0.0938 ns (3)            -0.1327 ns (3)
hold, shift slow           +0.0342 ns        -0.0139 ns (1)            -0.0134 ns (1)
slew, slow                 14 pins over      0                         0
capacitance, slow          3 pins over       0                         0
clock slew, typical        157.65 ps         pass                      pass
port skew, shift slow      1.2315 ns         1.2738 ns                 1.2738 ns
=========================  ================  ========================  ========================

The first pass left the product sum's ``u_est.a_product[2]`` path at
-0.094 ns, where a chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` placement
buffers drives up to 146 fF at 0.92 ns of slew. Its new hold miss is the
shift mode sample pad path ``sample_l2_i[1]`` to ``u_capture.pin_l2[5]``.
``repair_timing -hold`` estimated that path's wires and saw the miss go
without an edit, so the stage now puts a delay cell there itself.

The second func pass (shift pass between them unchanged) read -0.094 ns as
sign-off did, put a ``sg13g2_buf_8`` beside six ``a22oi`` and ``o21ai`` drivers
at 0.45 to 0.60 ns of slew and routed 31 nets with no violation in 5.6
minutes, but sign-off then read -0.1327 ns on the same endpoint. It did not
pick the ``sg13g2_buf_1`` placement buffers of that path (``place15767``,
0.92 ns), whose slew is over its 0.35 ns threshold, and the cause was not
found. The buffer insertion is therefore the wrong move for this path, and
this pass is one failed attempt. The second shift pass added a ``sg13g2_dlygate4sd1_1`` at
``u_capture.pin_l2[5]`` and wrote ``close/6_1_fill.odb`` with no routing
violation in 6.5 minutes. Sign-off has not timed that database.

Open
----

* Port skew in shift mode is not repaired here. The twin of
  ``clkbuf_3_3_0_sample_clock`` loads the sample clock branch, and the
  latest port register moved from ``u_capture.pin_l1[4]`` at 4.398 ns to
  ``u_capture.pin_l2[4]`` at 4.441 ns (mean 3.167 ns).
* Setup at the slow corner in func mode stays open (-0.094 ns at best). The
  next attempt should size the ``place*`` buffers of the product path in place
  and judge the buffer step by sign-off before it stays in the stage.
* Routing, antenna, DRC and LVS checks of sign-off were not run on the close
  variant, nor the final report, GDS and own checks.
