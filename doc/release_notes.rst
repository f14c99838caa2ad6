Anticosti-MCB release notes
===========================

Changes after release 1.0
-------------------------

These changes are on the main line and have not yet been through a full run,
so release 1.0's figures stand until one ``make signoff`` from an empty build
folder repeats the trial figures below (runs/closure_outline.rst, section
Release 1.1 trials).

- The chip's clock tree ends its trunk in three ``sg13g2_buf_16`` with no
  gate, hangs the free registers on four regional chains and the test clock
  muxes on chains of their own, and balances to the lane's sign-off latency.
- The lane builds its own clock tree: 1.110 ns of sign-off latency at the slow
  corner against 1.439 ns (lane 8), and both lane configurations pass their
  sign-off runs on it.
- A sign-off ECO stage (``make top-close``, the close variant, now the chip's
  final database) repairs the routed chip on parasitics extracted and scaled
  as sign-off does, in both modes, and routes only the nets it changed.
- The chip's flow estimates wires with the kit's via resistances, and the
  lane's views are written from extractions with each corner's capacitance
  scale.
- The own checks run on the late change's levels too, the flat timing reader
  takes the cell Liberty that the flow and sign-off read, and the
  electromigration script counts each instance's power once, at the supply of
  its corner, with the kit's resistances.

On top 19's placement with the new chip tree and both ECO stages (top 20, lane
7's views), sign-off passed every check but the routing tool row and the
record of release 1.0's figures, with setup +0.062 ns, hold +0.084 ns, port
skew 0.756 ns and clock slew 123 ps; the own clock tree check passed with
3.010 ns of insertion and 0.528 ns of skew, and flat timing with +0.062 ns.
With the corrected script, electromigration passes on release 1.0's databases
at all four levels.

Release 1.0
-----------

Release 1.0 holds the frozen design (RTL c5a1a81) with both levels taken to a
finished GDS, and the late change (a per-channel smoothing weight) as a patch,
a layout ECO of the lane and the chip on the ECO lane's views. Its figures
come from one ``make signoff`` from an empty build folder at commit c371667
(the full run: lane 7, top 19, late 2 and chip late 2), which rebuilt the
databases of lane 6, top 18, late 1 and chip late 1 exactly. The chip is not
signed off.

Contents
~~~~~~~~

- RTL of ``corr_lane`` and ``anticosti``, the reference model, the testbench,
  and the constraints of both modes (``func`` and ``shift``).
- The flow of both levels from synthesis to a finished GDS, the chip's
  three-pass ECO stage, and the GDS finishing (seal ring and fill).
- The late change as a patch in eco/ with its bench and model, the layout ECO
  of the lane and the chip's ECO stage on the ECO lane's views, each level
  with a sign-off configuration of its own.
- The hand-off targets (``make handoff handoff-reports``), which write each
  level's GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each mode
  and the timing and IR-drop reports (Anticosti-MCB integration).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict of the full run
   * - ``corr_lane``, frozen
     - lane 7 (c371667), as lane 6
     - SIGNOFF PASS, 28 checks; ``signoff run --release`` passes (29 checks)
   * - ``corr_lane``, late change ECO
     - late 2 (c371667), as late 1
     - SIGNOFF PASS, 31 checks; ``signoff run --release`` passes (32 checks); 9 of 24,318
       standard cells moved (goal 729)
   * - ``anticosti``, frozen
     - top 19 (c371667), as top 18
     - SIGNOFF OPEN, 26 checks passed; slack, clocks, electrical and the
       routing check's tool row open
   * - ``anticosti``, late change ECO
     - chip late 2 (c371667), as chip late 1
     - SIGNOFF OPEN, 27 checks passed (frozen, levels and goals among
       them); the same four rows open with the same figures

The chip needs no edit for the late change: every path through a lane pin
passes on the ECO lane's views (worst +1.415 ns setup and +0.159 ns hold at
the flow's view), so no standard cell of the chip moved (goal 1,287, 3% of
42,923). Its open rows are the frozen chip's. ``signoff run --release`` was
run on the lane and on the lane's ECO, whose runs pass it; it cannot pass on
either chip configuration while rows stay open.

Open items
~~~~~~~~~~

Each item stands in signoff/pending with its figure, its cause and the
attempts made, with the full run's figures (top 19, equal to top 18):

- Setup at the slow corner in functional mode, -0.224 ns on 8 endpoints.
- Port-register skew in shift mode, 1.232 ns against 1.2 ns, and clock slew
  of 158 ps against 150 ps at one register at the typical corner.
- Slew at the sample buffer's data inputs (14 pins) and capacitance at three
  SRAM outputs.
- Clock insertion of 3.568 ns against 3.5 ns and skew of 1.062 ns against
  0.6 ns at the slow corner (own check).
- Flat timing across both levels: func setup -0.446 ns, shift hold -0.010 ns
  at the slow corner (own check).
- Electromigration on the lane's Metal1 rails, 136.7% of the limit by the own
  check, whose source currents do not match the lane's power.
- The command's routing check counts the pad cells' TopMetal2 pins as routing
  (tool row). The own routing-layer check finds no wire above TopMetal1.
