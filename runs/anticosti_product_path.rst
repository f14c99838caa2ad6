Estimator product path in synthesis
===================================

The estimator's multiply-accumulate unit A adds three registered partial
products (``u_multiplier_a``) and scales the sum by a power of two with
saturation (``u_scale``) in the cycle before ``a_product``. In the sign-off
run of the full run at c371667 this was the chip's worst setup path, func mode
at the slow corner::

     2   13.7462    0.1134    0.3656    3.4384 ^ u_est.u_multiplier_a.partial_middle[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     2   12.5780    0.1982    0.2821    3.7206 ^ _36696_/X (sg13g2_xor2_1)
     ...
     1   82.5541    0.5514    0.4903    9.8227 ^ _41533_/Y (sg13g2_a21oi_2)
                                       -0.2243   slack (VIOLATED)

Between the two registers lie 45 gates, most of them ``nand2`` cells in
series, which is the shape of a ripple carry.

Cause
-----

Yosys builds the sum correctly. ``alumacc`` turns the three shifted
addends into one ``$macc_v2`` cell, ``maccmap`` makes it a carry-save layer of
full adders with one final adder, and the flow's ``lcu_kogge_stone.v`` maps
that adder as a Kogge-Stone prefix. After this step the longest chain from
``partial_*`` to the D pins of ``a_product`` is 23 generic gates, 14 of them
up to the top bit of the sum.

ABC undoes it. The generic mapping at the end of synth's fine step leaves 51
gates on the same chain, and the final mapping with the area script gives 40
library cells (58 with ABC's buffers). Both calls map the flattened top as
one network, and the mapper recovers area on every cone that arrives earlier
than the deepest one. In ABC's own timing the deepest cone of the top arrives
at 10.6 ns before buffering, so a sum well short of that depth was free to
become a ripple carry. Skipping the generic mapping (``SYNTH_ARGS = -nofsm
-noabc``) still left 36 cells after the final mapping.

Fix
---

``flow/anticosti/arithmetic.tcl`` runs as ``SYNTH_CANONICALIZE_TCL``, while
the design is still hierarchical. It takes the logic behind the partial
product registers of ``u_multiplier_a`` and all of ``u_scale``, builds the
carry-save tree and the Kogge-Stone adder as above, and maps them with the
flow's own ABC call (area script, slow library, the top's dont-use list). In
that call the product is the deepest cone, so it is mapped for delay. The
later ABC calls see the result as library cells and keep it. No RTL was
touched, and the top keeps its 5,197 registers. Where synthesis merges equal
registers (sign copies in ``partial_low``, ``partial_middle`` and
``interpolation_first``), the surviving copy may now carry the neighbouring
bit's name.

``u_multiplier_b`` keeps the stock mapping, since its sum goes straight into
``b_product``, which had 0.94 ns of slack in the same sign-off run. With both
multipliers mapped this way the top grew by 3,443 um\ :sup:`2` more for no
gain on the failing path. ABC's speed script on the same logic gave 20 cells
but 5.105 ns against 4.232 ns, because its ``a221oi`` and ``nor4`` cells are
slow at the slow corner, so the area script stays.

A SAT proof (Yosys ``miter -equiv`` and ``sat -verify``, with the partial
product registers cut into inputs) shows both mapped modules equal to their
elaboration before the hook. The same proof fails on a copy in which one
``nand2_1`` of ``u_scale`` is changed to an ``and2_1``.

Results
-------

Synthesis, placement and the clock tree were run with ``make top-synth
top-floorplan top-place top-cts`` at 60497f9 (three threads), with the lane
views of lane 7. The figures before the change are the full run's own
synthesis, which a fresh ``make top-synth`` of cef9c48 reproduced bit for
bit, and its databases ``3_place.odb`` and ``4_cts.odb``, reported again with
``flow/lib/report_timing.tcl``. Slack at placement is on ideal clocks with the
0.4 ns pre-tree allowance, and after the tree on propagated clocks, both on
the placement's wire estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - c371667
     - 60497f9
   * - longest chain ``partial_*`` to ``a_product``, synthesized, without ABC's buffers
     - 40 cells
     - 27 cells
   * - arrival at ``a_product``, synthesized netlist, slow corner, ideal clock, no wires
     - 6.030 ns
     - 4.155 ns
   * - ``partial_*`` to ``a_product`` at placement (slack, stages, logic stages)
     - -0.275 ns, 39, 26
     - +0.248 ns, 29, 24
   * - failing ``a_product`` endpoints at placement
     - 22
     - 0
   * - ``partial_*`` to ``step_mantissa`` at placement
     - -0.007 ns
     - +0.568 ns
   * - top WNS and TNS at placement
     - -0.275 ns, -2.402 ns
     - -0.041 ns, -0.084 ns
   * - ``partial_*`` to ``a_product`` after the clock tree
     - +0.022 ns
     - +0.489 ns
   * - top WNS after the clock tree, hold at the fast corner
     - +0.022 ns, +0.050 ns
     - +0.090 ns, +0.050 ns
   * - top cells and area, synthesized, without ABC's buffers
     - 26,825, 451,588 um\ :sup:`2`
     - 27,072, 454,021 um\ :sup:`2`
   * - top cells and area in ``1_synth.odb`` (ABC's buffers included)
     - 34,179, 511,334 um\ :sup:`2`
     - 29,125, 470,626 um\ :sup:`2`
   * - top cells and area at placement
     - 37,392, 610,386 um\ :sup:`2`
     - 36,909, 605,061 um\ :sup:`2`
   * - top cells and area after the clock tree
     - 39,942, 687,336 um\ :sup:`2`
     - 39,420, 681,106 um\ :sup:`2`
   * - starting utilization, ``scripts/utilization.tcl``
     - 51.7%, pass
     - 50.9%, fail

The placed top's worst path is now ``u_est.u_requests.pending`` to
``u_est.res_epoch`` (-0.041 ns, 16 endpoints), followed by the read data of
``u_sbuf_l1`` (-0.002 ns). After the tree the worst is the read data of
``u_sbuf_l1`` (+0.090 ns), and the product path is no longer among the five
worst groups. In the full run it was the worst group after the tree (+0.022
ns) and read 0.25 ns worse at sign-off. The product path at placement::

     6    0.070    0.658    0.572    3.252 v u_est.a_raw_product[29]\\sg13g2_nand2_1/Y (sg13g2_nand2_1)
     1    0.013    0.243    0.128    6.033 ^ u_est.a_scaled[18]\\sg13g2_o21ai_1/Y (sg13g2_o21ai_1)
                                     0.248   slack (MET)

Starting utilization
--------------------

The utilization script, with the lane and chip databases of the full run::

  utilization start chip_pct 50.9 cells_um2 1546261 srams_um2 959932 core_um2 4925617
  utilization FAIL starting utilization 50.9% of the chip core, outside 51 to 52%

The logic itself grew, but the script reads ``1_synth.odb``, which still
holds ABC's buffers, and those fell from 7,354 (59,746 um\ :sup:`2`) to 2,053
(16,605 um\ :sup:`2`). ABC's buffering picks a wire-load model by the mapped
area of its network. The top's network fell from 196,545 to 188,343
um\ :sup:`2` of mapped area, under the 190,512 um\ :sup:`2` step between the
``50k`` and ``30k`` models of the slow library, so the lighter model was used.
The floorplan removes these buffers (``REMOVE_ABC_BUFFERS``), and the placed
area is 5,325 um\ :sup:`2` smaller than before. The frozen 51.7% also counted
ABC's buffers, although the specification's section RTL freeze says that they
are removed. The outline is unchanged.

Placing the product logic together
----------------------------------

At placement the 32 ``a_product`` registers lie south-west of their fan-in
cone, towards the accumulator that reads them. Their D nets add up to 2,251
um of half-perimeter (2,042 before), three of them over 100 um. Two attempts
to keep them with their logic by a placement cluster (``placement_cluster``
in the pre-global-placement step) stopped in the timing-driven repair of
global placement, with the cone traced back to the partial product registers
(1,400 instances) and with only its last three levels (234 instances)::

  [CRITICAL RSZ-2008] buffering pin _46741_/Y: wire step options empty

``_46741_`` is a ``nor2_2`` of the scale's shift decode inside the cluster.
No region was tried.

Not run
-------

Routing and sign-off were not run on this change, so the routed slack of
the path, the equivalence of the final netlist with the RTL
and the gate-level benches are open. The lane's synthesis is untouched (its
configuration does not set the hook) and was not run again. The synthesized
netlist passes the sign-off size check (29,167 cells) and the early check on
``sdc`` and ``constrained``, with the two scan-output exceptions open as
before.

Decision
--------

The separate mapping stays out of the flow for now (``ESTIMATOR_ARITHMETIC``
defaults to 0 in ``flow/anticosti/config.mk``). With it, the utilization check
fails at 50.9% against its window of 51 to 52%, and no check may fail outside
the pending list. Counted without ABC's buffers, as the specification's
section RTL freeze describes the figure, the frozen synthesis itself reads
49.2% (top 451,588 um\ :sup:`2`, each lane 252,895 um\ :sup:`2`), so the
window and that section's wording must be settled together before the
mapping can be used. The chip's setup is closed meanwhile by the sign-off ECO
stage and the clock tree.
