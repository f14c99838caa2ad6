# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring on a 3062 x 2790 um die.

![anticosti routed](runs/anticosti_routed.png)

The chip (top 33, release run 11) with its four lanes, the spine and the band.

Release 1.2 is release run 11: one `make signoff` in a clone of 6c1953a
with an empty build folder, without a stop, which built the lane (lane 20),
the late change's lane ECO (late 19), the chip (top 33) and the chip on the
late change's lane views (chip late 10), ran `signoff run --record` on all
four configurations and the own checks of both pairs
(runs/anticosti_release_1_2.rst). The lane and the late change's lane give
SIGNOFF PASS and pass `signoff run --release`; the chip and the chip on the
late change's views give SIGNOFF OPEN on the routing check's tool row alone,
as in release 1.1. Every own check passes on both pairs, the lane views'
comparison among them (every lane pin within its 20 ps limit), and the
strict antenna deck reports no item on the four GDS. The run's own sign-off
of the chip on the late change's views judged the chip ECO's goal of 1,269
(3% of the frozen chip's 42,314 cells), with no cell moved, and the clock
tree keeps more of its insertion and skew limits than release 1.1's.

Release 1.1 is release run 3: one `make signoff` in a clone of 1fd38a2 with
an empty build folder, without a stop (2 h 52 min), which built the lane
(lane 12), the late change's lane ECO (late 13), the chip (top 24) and the
chip on the late change's lane views (chip late 5), and repeated every
sign-off figure of release run 2 (runs/anticosti_release_1_1.rst). The lane
(`corr_lane`) and the late change's lane ECO (`corr_lane_eco`) give SIGNOFF
PASS and pass `signoff run --release`. The chip (`anticosti`) and the chip on
the late change's lane views (`anticosti_eco`) give SIGNOFF OPEN: every check
passes but the command's routing check, whose one item counts the TopMetal2
bond pads and pad pins of the 42 signal and clock pads as routing and stands
in signoff/pending as a tool row; the own check `make signoff-routing-layers`
stands in for it and finds no wire or via above TopMetal1. So the chip is
signed off by every check but that one, and `signoff run --release` cannot
pass on it while the row stands. The RTL is frozen at c5a1a81
(specification, section RTL freeze).

The main line after 1fd38a2 adds the bench's `fullscale` run, which changes
no RTL or layout. At 8980d98, `make signoff` in release run 3's clone rebuilt
no layout and ran the four sign-off runs and both pairs' own checks again,
with the same verdicts and figures but the lane's mutants (30 of 30), and
`signoff run --release` passed again on both lane configurations.

What release 1.2 changes since release 1.1:

- Lane views measured so that the chip reads every lane pin as the flat lane
  does: output arcs with the lane's own wire, checks as tables over clock and
  input slew with the lane's derates, recovery and removal on `rst_n`, and an
  `sg13g2_buf_8` at each lane output pin, placed by the lane ECO stage, so
  that the arc is one cell's (runs/anticosti_lane_views.rst). The chip's
  placement puts an `sg13g2_buf_8` beside each lane output pin whose loads
  lie over 100 um away (339 pins), since a view leaves out the lane's own
  wire between its output buffer and its pin. On top 33 every lane output
  reads within 3.6 ps of flat timing and every input within 5.7 ps kinder,
  in both modes and at both corners, where release run 5's chip read 81 and
  94 output checks over 20 ps, up to 57.3 ps. The own check
  `make signoff-lane-views` judges this.
- The lane's outputs are loaded for their longest top-level wire (0.3 pF on
  the estimator and sample wheel pins).
- The lane ECO stage times each corner on its own copy of the extraction,
  scaled as sign-off scales it, with placement estimates under the SPEF for
  the nets that its repairs change: lane 17 (release run 7) signs off at
  +0.351 ns setup and +0.093 ns hold, where lanes 14 and 16 had +0.076 and
  +0.086 ns.
- The late change's repairs let the neighbours of a resized cell move in
  legalization, instead of sending the cell to the nearest free site; its
  frozen list and goal (727 of 24,234) are taken from the ECO's own lists on
  lane 17 by `scripts/frozen_except.py`. Late 16 signs off at +0.095 ns setup
  and +0.107 ns hold with 61 cells moved (release run 7).
- The chip's sign-off ECO stage puts a buffer beside a logic gate that drives
  its net at 0.7 ns of slew or more on a path under its 0.25 ns margin, puts
  delay cells for hold on SRAM inputs too, and moves a register that the
  tree hangs on an inner net, clocked before every register on a leaf net,
  to a leaf. Top 32 (release run 10) came to the stage at -0.579 ns through
  four such gates and signed off at +0.306 ns; ten early registers moved, and
  the skew was 0.513 ns (release run 9: 0.545 ns).
- In func mode the same stage gives an early register whose tree net has no
  buffer with room a buffer of its own, and sizes the tree stage's balance
  chain buffers on the latest sinks' paths from `sg13g2_buf_4` to
  `sg13g2_buf_8`, ahead of its setup sizing. Top 33 (release run 11) reads
  insertion 2.831 ns and skew 0.421 ns (top 32: 2.866 and 0.513 ns, release
  1.1: 2.839 and 0.511 ns) and signs off at +0.278 ns of setup.
- The lane's SRAM input diodes, with the chip's tree stage fixed for the hold
  buffer that it could not place (DPL-0036): the strict antenna deck
  (`make signoff-antenna-strict`, in `make signoff`) reports no item on any
  of release run 11's four GDS.
- Starting utilization is defined by every synthesized cell (51.7%), the
  four surviving mutants are proved by `make proofs` and `make eco-proofs`,
  the reset run starts from random initial values, and the clock budgets are
  derived again from what is built (runs/anticosti_clock_budget.rst).

Release runs 5 to 11 and the causes found in each are in
runs/anticosti_release_1_2.rst, and the release notes are the document
"Anticosti-MCB release notes".

## Targets and results

Figures are sign-off's (`signoff run`) unless an own check is named, all
from release run 11 (lane 20, late 19, top 33, chip late 10) at 6c1953a.

| Target (specification) | Result | Run |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` +0.351 ns, `anticosti` +0.278 ns (met) | lane 20, top 33 |
| hold at the slow and fast corners, both modes | `corr_lane` +0.093 ns, `anticosti` +0.070 ns (met) | lane 20, top 33 |
| flat timing across both levels | func setup +0.278 ns, hold +0.070 ns at the fast corner in both modes (met) | `make signoff-flat-timing`, top 33 |
| core clock insertion 3.5 ns, skew 0.6 ns | insertion 2.831 ns, skew 0.421 ns slow, 0.218 ns fast (met) | `make signoff-clock-tree`, top 33 |
| clock slew 150 ps at the typical corner; port-register skew 1.2 ns | 111.2 ps; port skew 0.699 ns (met) | top 33 |
| slew, capacitance and fanout | no pin over at any corner (met) | top 33 |
| starting utilization 52% | 51.7% of the chip core, 62.1% of the lane core (met) | `make signoff-utilization` |
| die area at most 8.6 mm2 | 8.543 mm2, 3062 x 2790 um (met) | top 33 |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.08%, chip 0.59% (met) | lane 20, top 33 |
| electromigration | lane 9.8% (VDD) and 10.7% (VSS), chip 49.9% and 49.9% of the limit (met) | `make signoff-electromigration` and `-eco` |
| DRC (IHP, no waiver), LVS, antennas | both levels clean; the strict antenna deck of the closing notes reports no item on the four GDS | lane 20, top 33, `make signoff-antenna-strict` |
| throughput of 24 channels, at least 393 M channel-samples/s | 461.4 (bench figure `channel_msps`) | workload run, c5a1a81 |
| synthesized size (54,000 and 36,000 cells) | chip 34,221, lane 19,639 (met) | `signoff --only size`, c5a1a81 |
| coverage, 90% of lines and branches | lane 99.8% / 99.7%, chip 99.6% / 98.6% | sign-off runs of release run 11 (also in CI) |
| mutants (26 of 30, 14 of 20 in control logic) | lane and chip 30/30 and 18/20 | sign-off runs of release run 11 (also in CI) |
| scan flush through every chain | lane chain of 2,356 flops and four chip chains of 3,655 and 3,656 flops (met) | `make signoff-scan-flush` |
| no control output unknown after reset | both levels (met) | `make signoff-reset-sim` |
| signal and clock routing on Metal1 to TopMetal1 | no wire or via above TopMetal1 at either level (met) | `make signoff-routing-layers` |
| late change as an ECO, at most 3% of cells moved | lane: SIGNOFF PASS, setup +0.095 ns, hold +0.107 ns, 61 of 727 cells moved; chip: no edit needed, 0 cells moved (goal 1,269 of 42,314), SIGNOFF OPEN on the routing tool row alone | late 19, chip late 10 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

Every run of the testbench passes at both levels, with fit results compared
exactly against the model, and at each level's gate level in its sign-off
run.

## What is closed and open

Closed: the specification, the interface, the design review table, the pad
list as built, the reference model and its self-check, the RTL of both
levels (frozen at c5a1a81), the testbench with coverage and mutants at both
levels in CI, the constraints of both modes, the lane at its 860 x 869 um
outline to a signed-off GDS with its own clock tree, fill and views, the
chip's floorplan at 51.7% starting utilization, its clock trunk and tree
balanced to the lanes, its global route with repair (no overflow), its
detailed route and ECO passes, the sign-off ECO stage on sign-off's own
parasitics, its GDS with seal ring and fill that passes the kit's decks, the
chip's timing, clock and electrical checks at sign-off, every own check at
all four levels, the late change with its offset fixed (design review, R23)
through the lane's layout ECO and the chip on its views (document
"Anticosti-MCB late change", runs/corr_lane_late_eco_2.rst).
Release 1.2 also closes the lane views' comparison (every lane pin within
the 20 ps limit in both modes and at both corners on both pairs of release
run 11), the lane's SRAM antennas (the strict deck reports no item on the
four GDS of release run 11), the lane's and the chip's timing floors of
release 1.1 (lane +0.351 against +0.244 ns, chip +0.278 against +0.220 ns
setup; hold +0.093 and +0.070 against +0.081 and +0.060 ns), the
definition of starting utilization (every synthesized cell, as the outline
was fixed), the chip ECO's goal (1,269, 3% of top 33, judged in the run's
own sign-off), the four surviving mutants (proved by `make proofs` and
`make eco-proofs`, outside CI), the clock budget table, derived again from
what is built, and the clock margins of release 1.1: on top 33 the
insertion is 2.831 ns and the skew 0.421 ns (0.669 and 0.179 ns of the 3.5
and 0.6 ns limits, release 1.1: 0.661 and 0.089 ns), and the physical skew
0.232 ns of its 0.35 ns budget.

Open:

- The hand-off views and reports of the four levels (document
  "Anticosti-MCB integration") are made by `make signoff` in its last step,
  on the databases that sign off and the workload activity of their sign-off
  runs, and no release run has made them yet. The run record
  runs/handoff_summary.rst is that of the checkout at 2b2c685, which read the
  chip's eco variant and the SDC's activity.
- The command's routing check counts the TopMetal2 bond pads and pad pins of
  the 42 signal and clock pads, which the kit's cells draw there by design,
  as routing above TopMetal1. Its rows (`anticosti:routing:top_layer` and
  `anticosti-eco:routing:top_layer`) are tool rows, seen the same on every
  chip run with signoff 1.6d up to top 33 (release run 11), and again when
  the check was tried on its own on top 26 and top 30 (`--only routing`); the own check
  `make signoff-routing-layers` stands in and passes. The chip configurations
  therefore read SIGNOFF OPEN, not PASS.
- Two pins of each lane are bounded at the chip only by sign-off's
  `set_max_delay -ignore_clock_latency` for asynchronous inputs (`scan_in`
  in func, `rst_n` in shift), which no view can carry; the lane views' own
  check lists them as waived with both figures and the flat check times
  them.
- Figures below release 1.1's, which release 1.2 keeps as its floor: the
  late change's lane at +0.095 ns setup (release 1.1: +0.204 ns), since its
  new cells land wherever the legalizer finds room in a fuller lane and its
  second repair sizes only; the chip's clock slew at 111.2 ps (94.5 ps),
  within the 150 ps limit, on long leaf nets of the sample and host clock
  trees built by the stock tree builder (runs/anticosti_release_1_2.rst).
- The estimator's arithmetic mapped on its own (`ESTIMATOR_ARITHMETIC=1`)
  met its path at placement with 0.25 ns to spare, but lowers the starting
  utilization to 50.9%, outside the utilization check's window; it is off,
  and the chip meets setup without it.

Release 1.0 is the commit cef9c48 and its README: its figures come from the
full run at c371667. Release 1.1's account, with every figure before and
after, is runs/anticosti_release_1_1.rst and the document "Anticosti-MCB
release notes".

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's self-check,
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
lane's flow through global placement with its design and floorplan checks
(each shown failing on the damaged case in tests/cases/), and
`signoff run --early` on the placed lane and the synthesized top.

Other targets:

| Target | What it does |
|---|---|
| `make lane-final lane-views lane-signoff` | lane to GDS with its own fill, its LEF and Liberty (one session a corner), its full sign-off run |
| `make top-synth top-floorplan top-place top-groute top-picture top-early` | chip through placement and a global route, with the lane's views |
| `make top-cts top-grt top-final top-route-picture` | chip clock trunk and tree, global and detailed route, repair of the routed chip in its eco and close variants, GDS with seal ring and fill |
| `make top-eco` | repair of the routed chip alone, on its extracted wiring (eco variant, up to `6_1_fill.odb`) |
| `make top-close` | the sign-off ECO: the eco variant's chip repaired on sign-off's parasitics in func and shift mode, only the changed nets routed again, then the final report and GDS (close variant, the chip's final database) |
| `make top-check-chains top-check-chain-cases` | chip scan chain check, and its bad case |
| `make signoff` | every level and the late change's ECO of each from a clean build to GDS, `signoff run --record` on each of the four configurations, the own checks of the frozen levels (build/signoff/own) and of the late change's levels (build/signoff/own_eco), then the hand-off of the four levels (build/handoff), with independent steps side by side |
| `make signoff-cases` | each own check failing on its bad input |
| `make signoff-lane-views` | slack through every lane pin with the lanes as their views against the flat lanes, both modes and corners (`-eco` for the late change's pair) |
| `make signoff-antenna-strict` | the strict antenna deck of the sign-off tool's closing notes, made from the kit's deck at run time, on the four final GDS |
| `make proofs eco-proofs` | the proofs that the four surviving mutants change nothing that is read, on the frozen sources and on the late change's (outside CI) |
| `make handoff handoff-reports` | views of each level under build/handoff (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode), then its timing and IR-drop reports, the IR drop on the workload activity of its sign-off run, and their summary (document "Anticosti-MCB integration") |
| `make handoff-case` | the hand-off stopping on a missing database and on views that the sign-off configuration does not read, and its summary failing on missing reports |
| `make top-pad-list` | lane places, pad rows and pad list of the placed chip, written into the pad ring document |
| `make eco-rtl eco-rtl-case eco-model-check eco-bench eco-bench-frozen eco-function` | the late change (smoothing weight) applied to a copy of the frozen sources and its bad case, its model self-check, its bench, the frozen bench on it, and coverage and mutants (document "Anticosti-MCB late change") |
| `make eco-lane-layout eco-lane-signoff eco-lane-cones-case LANE_START=DIR` | the late change's layout ECO on the lane's final database in DIR, its sign-off run, and the bad case of its edit list |
| `make eco-lane-views eco-chip-layout eco-chip-signoff eco-chip-case` | the ECO lane's views, the chip timed on them in both modes with its report and finished GDS, its sign-off run, and the stage stopping on a bad case |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and its
ihp-sg13g2 platform, Yosys with read_slang, Verilator 5, Icarus Verilog,
KLayout, and the IHP SG13G2 PDK (standard cells, SRAM macros and I/O cells)
under `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model (SystemVerilog package) |
| tb/ | self-checking chip testbench |
| constraints/ | SDC of both levels, both modes |
| flow/ | make fragments and Tcl of the flow, per level, and the shared library |
| designs/, signoff/ | sign-off configuration of both levels and the specification's limits |
| scripts/, tests/ | own sign-off checks, floorplan and scan target check, their bad cases, the model's self-check |
| doc/ | specification, interface, design review, late change, pad list, integration, sign-off scripts, GDS finishing |
| eco/ | the late change as a patch on the frozen RTL, model, testbench and documents |
| runs/ | run records, report excerpts and pictures |
