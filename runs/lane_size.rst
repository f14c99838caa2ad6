Lane size: arithmetic rework and placement check
================================================

Cause
-----

The flow's synthesis of the lane at RTL 227c732 held 20,109 logic cells
(``signoff run signoff/corr_lane.toml --only size``), above the 18,000 that the
size check allows. The flow maps every ``+`` onto a Kogge-Stone prefix adder
and every ``*`` onto a plain partial-product array. A hierarchical synthesis
gave 7,911 cells to the tap bank and 7,408 to the shape unit.

Fix
---

The tap accumulators add with an eight-bit ripple carry and step their upper
nine bits (``lane_tap_adder``). The shape unit and the carrier wipe-off use
radix-4 Booth multipliers (``lane_multiplier``, ``lane_booth``), the shape
unit with one 14 x 12 and one 27 x 10 product a cycle in place of six partial
products and their sums. The epoch sums are added in 22 bits, and the prompt
magnitudes are no longer registered. The measurement queue is reworked in the
same series and is covered by the specification.

A placement of RTL 092da51 (``make lane-synth lane-place``, three threads)
missed the timing of the run before it:

.. code-block:: text

   report: setup_wns_slow_ns -0.372
   report: setup_tns_slow_ns -1.828
   report: worst_path u_shape.r_half[1]$_DFF_P_/Q -> u_shape.scaled_product[32]$_DFF_P_/D
   report: path -0.372 u_shape.r_half[*] -> u_shape.scaled_product[*] (23 endpoints)
   report: path 0.008 acc_rdata[*] -> acc_wdata[*] (30 endpoints)
   report: path 0.141 u_shape.operand_prompt[*] -> u_shape.product[*] (13 endpoints)

On the worst path the fanout of ``r_half`` took 1.1 ns in buffers and its
Booth recoding another 1.0 ns before the partial products. In a414028 the
prompt operand and ``r`` are registered as Booth digits, so the recoding
moves ahead of the registers. An earlier placement, on RTL that was never
committed and had ripple-carry adders in place of the 32-bit phase adders and
the epoch-sum adders as well, reached -0.318 ns on the code phase adder, so
those adders keep ``+``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 227c732
     - 092da51
     - b525816
   * - logic cells, flow synthesis
     - 20,109
     - 17,622
     - 17,793
   * - slow-corner WNS at placement (ns)
     - +0.242 (RTL 4c815be)
     - -0.372
     - not placed
   * - worst register slack before placement, SRAM reads aside (ns)
     - +1.773
     - +1.140
     - +1.700

The slack before placement is the flow's synthesized netlist timed with the
lane constraints at the slow corner and no wires. The SRAM read paths stay at
+1.070 ns there in all three.

Not checked
-----------

The final RTL b525816 was not placed. Its worst paths before placement are the
two shape unit products and the weak test from ``cfg_floor``, each near +1.70
ns. The product that failed after placement in 092da51 had +1.150 ns there.
The bench passes on b525816 as before (9 of 12 items, the three FIT misses of
the estimator), and the gate-level runs of ``--only gatesim`` pass on its
synthesized netlist from all four starts with the same three misses.
