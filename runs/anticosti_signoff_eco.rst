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

=========================================  ====================  ==========================
Figure (func mode)                         stage                 sign-off
=========================================  ====================  ==========================
setup WNS slow / typical / fast            -0.224, 2.649, 3.251  -0.2243, 2.6487, 3.2510 ns
hold WNS slow / typical / fast             0.215, 0.144, 0.084   0.2153, 0.1440, 0.0837 ns
clock slew at ``u_capture.word_l1[52]``    157.7 ps              157.65 ps
=========================================  ====================  ==========================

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

A pass reads sign-off's parasitics, sizes slow placement buffers on failing
paths in place, lets ``repair_timing`` size cells, gives registers still
short of setup a clock delay of their own, buffers SRAM pins over their
limits beside the pin, sizes up the driver of other pins over their limits,
moves a register clock pin over its slew limit to a nearby leaf buffer, and
puts a delay cell beside each register input short of hold. New and resized
cells are legalized with the rest locked, the changed nets are routed with
``global_route -start_incremental`` and ``-end_incremental`` and
``detailed_route``, and fill and supplies follow. Every other wire is kept.

The first version of the stage (results below as ``timing_1`` and
``timing_2``) sized drivers and put buffers beside slow drivers, and gave the
clock buffer ``clkbuf_3_3_0_sample_clock`` a twin. Its two func passes ended
at -0.094 and -0.133 ns, and the twin made the shift mode port skew worse.
The sections below give the causes and the stage as it now stands.

Estimated wires
~~~~~~~~~~~~~~~

A net that an edit changes loses its SPEF parasitics. With no estimate set up,
``repair_timing`` timed such nets by wire load, which reads no wire at all::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0043] Swapped pins on 9 instances.

In the second func pass those pin swaps took the product path from -0.139 to
+0.068 ns in the resizer's view, and sign-off then read -0.133 ns. The same
cause let ``repair_timing -hold`` see the shift mode pad path mended with no
edit. The stage now sets up placement estimates (``estimate_parasitics
-placement``) before it reads the SPEF, so that changed nets are estimated
and every other net keeps its extracted wires. Placement estimates still read
fast: on top 19 the ``u_est.a_product[2]`` path has +0.067 ns estimated
against -0.089 ns extracted. A resized cell keeps its nets and pin names, so
after each sizing round the SPEF is read again over the estimates, and pin
swaps, which would leave the SPEF naming the wrong pins, are off. The setup
margin of the sizing is 0.2 ns, the 0.17 ns that the first version's first
pass lost between the resizer and sign-off, with some room.

``repair_timing`` can neither buffer nor remove buffers on this routed
database. Buffering stops with::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_36699_/Y' and net '_11189_' at grid (1616400, 1990800): found route to 1 pins, expected 2

and buffer removal (``-sequence unbuffer,...``) crashed in
``Resizer::stitchTrees`` from ``estimateSlewsAfterBufferRemoval``. The stage
therefore sizes only (``-sequence sizeup -skip_buffering``), and strings no
``rebuffer`` chains. The 239 ``rebuffer`` cells from the base flow are left as
they are.

The hold step converted a slack that was already in nanoseconds once more,
so its rule of leaving a register with less than 1 ns of setup alone never
applied. That is corrected. No pass below needed a delay cell for hold.

Placement buffers of the reset tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` buffers led by
``place15767`` (146 fF at 0.92 ns of slew) is not on the product path. It
carries the reset from ``u_core_reset.stage2`` to the lanes' ``rst_n`` and to
``RESET_B`` pins of the estimator, with 2.12 ns of recovery slack on top 19,
so the slow-driver step rightly passed it by. It was read from the first path
of the stage's path report, which is the worst path of the asynchronous group
and not of ``core_clk``. The product path to ``u_est.a_product[2]`` has one
slow placement buffer (``place13226``, ``sg13g2_buf_4`` driving 58.5 fF).

Sizing alone stops short on that path. With any footprint it reaches
-0.151 ns on ``u_est.a_product[8]``, whose last gate is an ``sg13g2_a21oi_2``
driving 82.5 fF into a register far from it. The step that put a buffer
beside slow drivers is dropped, since it made the path 0.04 ns worse at
sign-off. Only placement buffers are still sized in place (``wire19630`` to
``sg13g2_buf_8`` on top 19).

Useful skew
~~~~~~~~~~~

The product registers are clocked about 0.3 ns before the multiplier's
registers that launch into them (2.78 against 3.07 ns at the slow corner), and
the paths that they launch have about 1 ns to spare. Hold at their inputs
has at least 0.2 ns. A register with less than 0.05 ns of setup slack after
sizing therefore gets a cell of its own between its clock net and its clock
pin. The shortest of ``sg13g2_buf_1`` and ``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1`` that brings it to 0.1 ns is taken, provided the paths
that it launches keep 0.1 ns and its inputs 0.05 ns of hold. From the first
func pass::

  signoff eco: u_est.a_product[8]$_DFF_P_ clocked through eco_close_skew_19872 (sg13g2_dlygate4sd2_1): setup -0.151 to 0.124 ns, launch 1.709 to 1.402 ns, hold 0.252 to 0.121 ns
  signoff eco: u_est.a_product[2]$_DFF_P_ clocked through eco_close_skew_19873 (sg13g2_dlygate4sd1_1): setup -0.060 to 0.117 ns, launch 1.018 to 0.832 ns, hold 0.302 to 0.224 ns
  signoff eco: 11 registers given clock delay

The 11 registers are four product bits and seven bits of
``u_est.step_mantissa``. The second func pass gave ``u_est.a_product[12]``
one more.

Clock slew
~~~~~~~~~~

``u_capture.word_l1[52]`` hangs directly on ``clknet_3_3_0_sample_clock``,
whose driver stands at (1140, 1257) um. Its other loads are a load inverter
beside the driver and five leaf buffers 400 to 700 um to the west. Its clock pin read 157.7 ps at the
typical corner. The twin of the driver hung on the sample clock branch and
moved the latest port register in shift mode 0.043 ns later. The stage now
moves such a pin to the nearest leaf buffer on the same net that has room
under the fanout limit of 8::

  signoff eco: u_capture.word_l1[52]$_DFFE_PP_/CLK at 157.7 ps moved from clknet_3_3_0_sample_clock to clknet_leaf_17_sample_clock, 108.4 um away

The sample clock branch then carries less wire, and the latest port register
in shift mode (``u_capture.pin_l1[4]``) is clocked at 4.314 ns after the last
pass, against 4.398 ns on top 19. The
clock tree is being rebuilt with the clock muxes on chains from the crossing,
and the stage will run on that database as it stands.

Passes
~~~~~~

The four passes below are those of ``make top-close``, run with the same
scripts and settings through the ``orfs_script`` pattern at six threads on a
copy of top 19's databases, since ``make -n`` showed that make would build the
eco variant again.

.. list-table::
   :header-rows: 1

   * - Pass
     - Edits
     - Routing
   * - ``5_6_close_func``
     - 1 buffer and 37 cells sized, 11 clock delays, 8 SRAM pin buffers, test mode driver sized, 1 clock pin moved
     - 110 nets in 229 s (398, 41 and 35 violations, then none)
   * - ``5_7_close_shift``
     - none
     - none
   * - ``5_8_close_func``
     - 4 cells sized, 1 clock delay
     - 12 nets in 264 s (18 violations, then none)
   * - ``6_1_fill``
     - none
     - none

No pass left an antenna violation. The first func pass, run a second time at
six threads, wrote a database identical byte for byte to the first, and SPEF
files that differ only in their date.

The stage's own timer reads what sign-off reads: 0.046 ns of setup at the
start of the second func pass, 0.0463 ns in ``timing_5``.

Results
-------

Each figure is from ``signoff run signoff/anticosti.toml --only timing`` on the
database named in the first row. ``timing_1`` and ``timing_2`` are the first
version of the stage, ``timing_5`` and ``timing_6`` the stage as it now stands.

=========================  ================  ===============  ===============  ===============  ===============
Check                      top 19            first pass       second func      first pass       last pass
                           (timing_0)        (timing_1)       (timing_2)       (timing_5)       (timing_6)
=========================  ================  ===============  ===============  ===============  ===============
database                   eco/6_1_fill      close/5_6        close/5_8        close/5_6        close/6_1_fill
setup, func slow           -0.2243 ns (8)    -0.0938 ns (3)   -0.1327 ns (3)   +0.0463 ns       +0.0507 ns
hold, worst of all         +0.0342 ns        -0.0139 ns (1)   -0.0134 ns (1)   +0.0608 ns       +0.0708 ns
slew, slow                 14 pins over      0                0                0                0
capacitance, slow          3 pins over       0                0                0                0
clock slew, typical        157.65 ps         pass             pass             137.53 ps        137.52 ps
port skew, shift slow      1.2315 ns         1.2738 ns        1.2738 ns        1.1709 ns        1.1547 ns
=========================  ================  ===============  ===============  ===============  ===============

On ``close/6_1_fill.odb`` every slack, electrical and clock item of
``--only timing`` passes in both modes at every corner. The worst setup path
ends at ``u_est.a_product[6]`` (+0.0507 ns), the worst hold path is
``u_wheel.l1_wdata[63]`` to ``u_sbuf_l1.u_macro/A_DIN[63]`` at the fast corner
(+0.0708 ns), and the latest shift mode port register is
``u_capture.pin_l1[4]`` at 4.314 ns against a mean of 3.16 ns. The sample pad
hold miss of the first version came with the twin and did not return. The
command still reports FAIL for slack, electrical and clocks, only because the
pending rows of those classes no longer match a failure.

The first pass of an earlier run of the same stage, with pin swaps on and one
sizing round, read -0.0132 ns (``timing_3``), and its second func pass
+0.0568 ns (``timing_4``). That second func pass had its script changed on
disk while it ran and stopped on the changed text after writing its
database, so the passes above were run again from top 19 with the script as
committed.

Later steps
-----------

Release 1.2 added, in func mode: a register on an inner net of core_clk's
tree that is clocked before every leaf register moves to a buffer on its net
with room, or gets an ``sg13g2_buf_1`` of its own where none has room; and
the tree stage's balance chain buffers on the latest sinks' paths are sized
from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` ahead of the setup sizing. Their
causes, trials and results are in anticosti_release_1_2.rst (sections Before
run 10, Before run 11 and Run 11).

Open
----

* The own checks were not run on the close variant, in particular the clock
  tree check, which will see 12 registers with a clock delay of their own.
  Nor were sign-off's routing, antenna, DRC and LVS checks, the final report
  and the GDS (``6_final.odb``).
* Repeatability was checked on the first func pass only.
* ``make top-close`` itself was not run, since it would have built the eco
  variant again from top 19's base databases.
* The stage has not yet run on a database with the reworked clock tree.
