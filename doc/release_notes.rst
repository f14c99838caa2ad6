Anticosti-MCB release notes
===========================

Release 1.0
-----------

Release 1.0 holds the frozen design (RTL c5a1a81) with both levels taken to a
finished GDS, and the late change (a per-channel smoothing weight) as a patch
and a layout ECO of the lane. Its figures come from the full run top 16
(commit 4cafe8b), the chip run top 18 (commit 1119f86) and the lane ECO late 1
(commit 5c4b1c2). The chip is not signed off.

Contents
~~~~~~~~

- RTL of ``corr_lane`` and ``anticosti``, the reference model, the testbench,
  and the constraints of both modes (``func`` and ``shift``).
- The flow of both levels from synthesis to a finished GDS, the chip's
  three-pass ECO stage, and the GDS finishing (seal ring and fill).
- The late change as a patch in eco/ with its bench, model and its layout ECO
  of the lane, with a sign-off configuration of its own.
- The hand-off targets (``make handoff handoff-reports``), which write each
  level's GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of each mode
  and the timing and IR-drop reports (Anticosti-MCB integration).

Sign-off verdicts
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
   * - ``corr_lane``, frozen
     - lane 6 in top 16 (4cafe8b)
     - SIGNOFF PASS, 29 checks; ``signoff run --release`` passes
   * - ``corr_lane``, late change ECO
     - late 1 (5c4b1c2)
     - SIGNOFF PASS, 30 checks; ``signoff run --release`` passes, 31 checks
   * - ``anticosti``, frozen
     - top 18 (1119f86)
     - SIGNOFF OPEN, 25 checks passed; slack, clocks, electrical and the
       routing check's tool row open
   * - ``anticosti``, late change ECO
     - not built
     - the chip has not been rebuilt on the ECO lane's views

These verdicts come from runs of ``signoff run`` on each level, not from one
``make signoff``. The only invocation of ``make signoff`` from an empty build
folder is top 16, on 4cafe8b, which gave SIGNOFF PASS for the lane and
SIGNOFF FAIL for the chip (setup -0.655 ns).

Open items
~~~~~~~~~~

Each item stands in signoff/pending with its figure, its cause and the
attempts made (top 18 unless named):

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
