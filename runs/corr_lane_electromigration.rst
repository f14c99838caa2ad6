Lane electromigration
=====================

On the databases of the full run at c371667, the electromigration script
read the lane's Metal1 VDD rails at up to 0.602 mA against their 0.440 mA
limit (136.7%, five segments beside the shape unit), and about 116 mA through
the via stacks of a lane whose workload draws 23.2 mW. The grid is not at
fault. The script drew the SDC's activity on top of the workload, at the
wrong supply and with the flow's timing resistances, and the figures below
come from the script corrected in this commit. Every run here read the full
run's databases (lane 7, top 19, lane late 2, chip late 2) and sign-off
power tables without writing to them, with two threads.

Hand calculation
----------------

The worst segment runs from x = 207.32 to 208.82 um on the VDD rail at
y = 521.64 um, which the rows below and above it share. The nearest VDD
stripes are at x = 200.1 and 250.5 um (50.4 um pitch). The cells on that
rail within half a stripe pitch of the segment (x = 182.1 to 234.0 um, by
cell centre) draw the following, the workload's power taken from the lane's
``power/instances.tsv`` and the SDC's activity from OpenSTA at the fast
corner on the final SDC with placement parasitics.

.. list-table::
   :header-rows: 1

   * - Cells on the rail
     - Count
     - Workload
     - At 1.08 V
     - SDC's activity
     - At 1.08 V
   * - x = 182.1 to 234.0 um
     - 31
     - 0.2 uW
     - 0.0002 mA
     - 738.5 uW
     - 0.684 mA
   * - x = 200.1 to 250.5 um (between the stripes)
     - 26
     - 0.2 uW
     - 0.0002 mA
     - 981.5 uW
     - 0.909 mA

At the workload's power and the script's 1.08 V, no more than about 0.2 uA
can pass the segment, about 3,000 times less than the script's 0.602 mA. The
SDC's activity of the same cells gives 0.684 mA, which is the script's
figure.

Instances at the worst segments
-------------------------------

The five VDD segments over the limit lie at (207.32, 521.64),
(207.58, 521.64), (199.74, 536.76), (215.93, 536.76) and
(216.19, 536.76) um. The cells that they feed are scan flops of the shape
unit behind its clock gate, which the workload leaves idle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - x (um)
     - Rail y (um)
     - Workload
     - SDC's activity
   * - ``u_shape.product[19]``
     - ``sg13g2_sdfrbpq_1``
     - 207.84 to 224.64
     - 521.64
     - 0.03 uW
     - 218.9 uW
   * - ``u_shape.product[20]``
     - ``sg13g2_sdfrbpq_1``
     - 209.28 to 226.08
     - 521.64
     - 0.03 uW
     - 207.9 uW
   * - ``u_shape.n_part[18]``
     - ``sg13g2_sdfrbpq_1``
     - 191.04 to 207.84
     - 521.64
     - 0.03 uW
     - 16.4 uW
   * - ``clkbuf_leaf_2_u_shape.gclk``
     - ``sg13g2_buf_16``
     - 195.84 to 207.84
     - 521.64
     - 0.09 uW
     - 31.1 uW
   * - ``u_shape.product[16]``
     - ``sg13g2_sdfrbpq_1``
     - 216.96 to 233.76
     - 536.76
     - 0.03 uW
     - 238.3 uW
   * - ``u_shape.product[17]``
     - ``sg13g2_sdfrbpq_1``
     - 215.52 to 232.32
     - 536.76
     - 0.03 uW
     - 204.0 uW
   * - ``u_shape.n_part[16]``
     - ``sg13g2_sdfrbpq_1``
     - 200.16 to 216.96
     - 536.76
     - 0.03 uW
     - 11.4 uW

No SRAM lies near them. Both SRAMs reach the grid from their Metal4 pins
through the Metal5 straps of the lane's SRAM grid, never through the Metal1
rails, as the database shows.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Pin
     - Metal4 shapes
     - Metal4 to Metal5 vias (cuts)
     - TopVia1 arrays on its straps
   * - ``u_acc.u_macro`` (MX, y = 3.78 to 122.56 um)
     - ``VDD!``, ``VDDARRAY!``, ``VSS!``
     - 68, 64, 68
     - 380 (9,120), 576 (13,824), 1,020 (24,480)
     - 225 VDD, 240 VSS
   * - ``u_hist.u_macro`` (R0, y = 746.84 to 865.62 um)
     - ``VDD!``, ``VDDARRAY!``, ``VSS!``
     - 68, 64, 68
     - 380 (9,120), 640 (14,976), 1,020 (24,480)
     - 225 VDD, 240 VSS

The via stacks
--------------

A stack from TopMetal1 to Metal1 does carry one current through five cut
levels, but the 116 mA was never a sum over the levels. Each level alone
carries it, so the model really drew 116 mA.

.. list-table::
   :header-rows: 1

   * - VDD, lane 7
     - Via1, Via2, Via3
     - Via4, TopVia1
   * - script at cef9c48
     - 111.69 mA each
     - 116.41 mA each
   * - this commit
     - 19.32 mA each
     - 19.36 mA each

The SRAMs' current joins at Via4. The 116.41 mA is
(23.2 mW + 97.5 mW + 5.0 mW) / 1.08 V, the workload plus the SDC's
activity of the cells and of the SRAMs. The 19.36 mA is 23.23 mW / 1.20 V.

Cause
-----

PSM adds the timer's own power of an instance to the power that
``psm::set_inst_power`` gives it. The script read the SDC and estimated
parasitics for its fallback, so the SDC's activity at the fast corner was
added to the workload. The smallest case is the lane 7 database in a plain
OpenROAD session with the fast Liberty of cells and SRAM, no SDC, the kit's
resistances and VDD at 1.2 V, the pins as sources, and every power of the
table multiplied by k:

.. list-table::
   :header-rows: 1

   * - Session
     - Current through each of Via1 to Via3
   * - table times 0
     - 35.23 mA
   * - table times 1
     - 54.54 mA
   * - table times 2
     - 73.86 mA
   * - table times 1, no Liberty read
     - 19.32 mA

The table's share is 19.32 mA for each k, and the 35.23 mA is the timer's
42.3 mW at its default activity, drawn with no power given.

Two more faults made the figure wrong. PSM took 1.08 V for the fast corner
when no voltage was set, while the table is the typical corner's at 1.20 V.
And PSM takes resistances from ``set_layer_rc``, which the flow's
``setRC.tcl`` gives per micron for timing: Metal1 then reads 1.37 ohm a
square against the kit's 0.135, and each cut 2 ohm against 20. Setting the
database's resistances to the kit's after ``setRC.tcl`` left the worst
segment at 0.0912 mA, and ``set_layer_rc`` with the kit's values moved it to
0.058 mA, the figure of the session without Liberty above. The bump grid of
the lane's sources changed nothing, since PSM feeds a net at its block pins
(the EM files with and without it were identical).

Fix
---

The script now gives every instance its wanted power less the timer's (the
table's power, nothing for a pad, the lane's power for a lane at the top, the
timer's own without a table), sets the supply of the corner that gave the
power for the analysis corner (1.20 V with the table, 1.32 V with the SDC's
activity), and sets the kit's resistances from the technology LEF by
``set_layer_rc``, reading them back from the database. A new test fails the
run unless the current at the sources (the lane's TopVia1 cuts, the top's
supply pads) equals the power over the supply within 2%. It failed once, on a
first version that set the supply without a corner (21.51 mA against
19.36 mA). The bump grid is gone. The grid in ``flow/corr_lane/pdn.tcl`` is
unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Database
     - Script at cef9c48
     - This commit
   * - lane 7
     - FAIL, VDD 136.7% (0.602 mA, Metal1 at 207.3, 521.6 um), VSS 93.9%
       (0.413 mA, Metal1 at 231.3, 517.9 um), 116.4 mA drawn
     - PASS, VDD 13.2% (0.058 mA, Metal1 at 601.9, 476.3 um), VSS 15.6%
       (0.069 mA, Metal1 at 828.4, 759.2 um), 19.36 mA
   * - lane late 2
     - FAIL, VDD 136.7%, VSS 93.9%, the same segments, 117.0 mA drawn
     - PASS, VDD 13.3%, VSS 15.6%, the same segments as lane 7, 19.35 mA
   * - top 19
     - PASS, VDD 79.8% (0.351 mA, Metal1 at 1648.7, 1784.2 um), VSS 98.8%
       (0.434 mA, Metal1 at 1618.6, 1780.4 um), 281.4 mA through the pads,
       worst pads 89.6 mA (VDD) and 100.6 mA (VSS)
     - PASS, VDD 53.6% (0.236 mA, Metal1 at 2722.2, 1255.0 um), VSS 50.0%
       (0.999 mA, Metal3 at 2920.5, 1143.0 um), 110.75 mA through the pads,
       worst pads 36.0 mA (VDD) and 41.2 mA (VSS) of 2,730 mA
   * - chip late 2
     - PASS, as top 19 (VDD pad ``u_pad_vdd_east_1`` 89.7 mA)
     - PASS, as top 19

The new worst lane segment feeds two clock buffers (``clkbuf_5_9__f_core_clk_regs``
and ``clkbuf_leaf_109_core_clk_regs``, 77.2 uW together) from the stripe at
x = 603.3 um. The cells on that rail between the stripes at 552.9 and
603.3 um draw 0.076 mA at 1.20 V, which the 0.058 mA stays under. The
bad case (``electromigration_fast_clock.sdc``, no table) still fails, on
17,025 VDD and 16,514 VSS segments at 3.76 W, worst 4.737 mA.

Runs
----

Each level ran ``scripts/electromigration.tcl`` through the flow's ``run``
target, in a work folder whose ``results/ihp-sg13g2/DESIGN/VARIANT`` held
links to the full run's ``6_final.odb`` and ``6_final.sdc``, for example::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/corr_lane/config.mk \
    PROJECT_ROOT=$PWD FLOW_LIB=$PWD/flow/lib WORK_HOME=WORK FLOW_VARIANT=eco \
    NUM_CORES=2 run RUN_SCRIPT=scripts/electromigration.tcl RUN_LOG_NAME_STEM=em_lane \
    EM_ODB=6_final.odb EM_SDC=6_final.sdc EM_OUT=OUT/corr_lane \
    POWER_TABLE=build/signoff/corr_lane/power/instances.tsv

.. list-table::
   :header-rows: 1

   * - Database
     - DESIGN_CONFIG, FLOW_VARIANT
     - POWER_TABLE, and the lane's power and views
   * - lane 7
     - ``flow/corr_lane/config.mk``, ``eco``
     - ``build/signoff/corr_lane/power/instances.tsv``
   * - lane late 2
     - ``flow/corr_lane/config.mk``, ``late``
     - ``build/signoff/corr_lane_eco/power/instances.tsv``
   * - top 19
     - ``flow/anticosti/config.mk``, ``eco``
     - ``build/signoff/anticosti/power/instances.tsv``, ``LANE_POWER`` of
       lane 7's run, ``LANE_VIEWS=build/flow_lane/views``
   * - chip late 2
     - ``flow/anticosti/config.mk``, ``late``
     - ``build/signoff/anticosti_eco/power/instances.tsv``, ``LANE_POWER``
       of lane late 2's run, ``LANE_VIEWS=build/eco/flow_lane/views``

``make signoff-electromigration`` and ``make signoff-cases-electromigration``
ran in a separate build folder on links to lane 7 and top 19. The case target called
the lane's base variant, whose ``6_final.odb`` no full run writes, and now
calls its ``eco`` variant. The hand calculation, the instance and SRAM
tables and the smallest case came from OpenROAD sessions on the lane 7
database, which are not kept.

Not run: the lane was not rebuilt and no ``signoff run`` was made, since
neither the grid nor a database changed. The 2% test has no bad case in
``tests/cases``.
