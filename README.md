# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring on a 3062 x 2790 um die.

![anticosti routed](runs/anticosti_routed.png)

The chip (top 19, the full run at commit c371667) with its four lanes, the
spine and the band.

**The design is not signed off.** One `make signoff` from an empty build
folder at commit c371667 (the full run: lane 7, top 19, late 2 and chip late
2) built both levels and the late change's ECO of each, and ran `signoff run`
on all four configurations and the project's own checks. The lane
(`corr_lane`) gives SIGNOFF PASS, and so does the late change's layout ECO of
the lane (`corr_lane_eco`). The chip (`anticosti`) gives SIGNOFF OPEN: nothing
fails outside signoff/pending, where setup (0.224 ns short on 8 endpoints at
the slow corner), slew and capacitance at SRAM pins, clock slew and port
skew in shift mode, and the command's routing check (a tool row, see below)
stand with their figures and causes. The chip on the late change's lane views
(`anticosti_eco`) needs no edit and gives SIGNOFF OPEN with the same rows. Of
the project's own checks, the clock tree (insertion and skew), flat timing
and the lane's electromigration fail. The RTL is frozen at c5a1a81
(specification, section RTL freeze).

The full run rebuilt the earlier best databases exactly: lane 7 has lane 6's
netlist, top 19 top 18's, and the two ECOs those of late 1 and chip late 1,
so the figures below are the full run's and equal those of the earlier runs.
Later commits add the run's recorded figures (runs/signoff.csv), documents,
records, the wording of the pending rows and a bad case of the chip's ECO
stage (`make eco-chip-case`), and change nothing that the run built from.

## Targets and results

Figures are sign-off's (`signoff run`) unless an own check is named, all
from the full run at c371667 (lane 7, top 19, late 2, chip late 2), unless
another run is named. Each of its databases equals that of the earlier run
in brackets (lane 6, top 18, late 1, chip late 1).

| Target (specification) | Result | Run, commit |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` +0.068 ns (met); `anticosti` -0.224 ns, 8 of 11,455 endpoints (missed) | lane 7 and top 19, c371667 |
| hold at the slow and fast corners, both modes | `corr_lane` +0.043 ns (met); `anticosti` +0.034 ns (met) | lane 7; top 19 |
| flat timing across both levels | func setup -0.446 ns slow, shift hold -0.010 ns slow (missed) | `make signoff-flat-timing`, top 19 |
| core clock insertion 3.5 ns, skew 0.6 ns | insertion 3.568 ns, 39 sinks over; skew 1.062 ns slow, 0.481 ns fast (missed) | `make signoff-clock-tree`, top 19 |
| clock slew 150 ps at the typical corner; port-register skew | 158 ps at one of 5,206 pins; 1.232 ns in shift mode against 1.2 ns (missed) | top 19 |
| slew, capacitance and fanout | 14 slew pins (sample buffer data inputs) and 3 SRAM outputs over, no fanout miss (missed) | top 19 |
| starting utilization 52% | 51.7% of the chip core (met) | `make signoff-utilization`, top 19 |
| die area at most 8.6 mm2 | 8.543 mm2, 3062 x 2790 um (met) | top 19 |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.13%, chip 0.75% (met) | lane 7; top 19 |
| electromigration | chip met (VSS Metal1 98.8% of the limit); lane Metal1 VDD 136.7% (missed, figure not trusted, see signoff/pending) | `make signoff-electromigration`, lane 7 and top 19 |
| DRC (IHP, no waiver), LVS, antennas | both levels clean | lane 7; top 19 |
| throughput of 24 channels, at least 393 M channel-samples/s | 461.4 (bench figure `channel_msps`) | workload run, c5a1a81 |
| synthesized size (54,000 and 36,000 cells) | chip 34,221, lane 19,639 (met) | `signoff --only size`, c5a1a81 |
| coverage, 90% of lines and branches | lane 99.8% / 99.7%, chip 99.6% / 98.4% | sign-off runs of the full run on c5a1a81 (also in CI) |
| mutants (26 of 30, 14 of 20 in control logic) | lane 29/30 and 18/20, chip 30/30 and 18/20 | sign-off runs of the full run on c5a1a81 (also in CI) |
| scan flush through every chain | lane chain of 2,356 flops and four chip chains of 3,655 and 3,656 flops (met) | `make signoff-scan-flush`, lane 7 and top 19 |
| no control output unknown after reset | both levels (met) | `make signoff-reset-sim`, lane 7 and top 19 |
| signal and clock routing on Metal1 to TopMetal1 | no wire or via above TopMetal1 at either level (met) | `make signoff-routing-layers`, lane 7 and top 19 |
| late change as an ECO, at most 3% of cells moved | lane: SIGNOFF PASS, setup +0.044 ns, hold +0.039 ns, 9 of 24,318 cells moved; chip: no edit needed, 0 of 42,923 cells moved, SIGNOFF OPEN on the frozen chip's rows | late 2 and chip late 2, c371667 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

Every run of the testbench passes at both levels, with fit results compared
exactly against the model, and at each level's gate level in its sign-off
run.

## What is closed and open

Closed: the specification, the interface, the design review table, the pad
list as built, the reference model and its self-check, the RTL of both
levels (frozen at c5a1a81), the testbench with coverage and mutants at both
levels in CI, the constraints of both modes, the lane at its 860 x 869 um
outline to a signed-off GDS with its own fill and views, the chip's floorplan
at 51.7% starting utilization with `u_ref` out of the crossing, its clock
trunk with branches of its own for the lanes and the clock gates, its global
route with repair (no overflow), its detailed route and three-pass ECO (no
violation, no antenna), its GDS with seal ring and fill that passes the kit's
decks, the late change's layout ECO of the lane and the chip's ECO stage on
its views (document "Anticosti-MCB late change", runs/corr_lane_late_eco.rst,
runs/anticosti_late_eco.rst), one `make signoff` from an empty build folder
at c371667 that builds and signs off all four configurations, and the
hand-off views and reports of all four (document "Anticosti-MCB
integration", runs/handoff_summary.rst).

Open, each in signoff/pending with its figure, cause and attempts: the chip's
setup (-0.224 ns), port skew in shift mode, clock slew at one pin and the
electrical misses at SRAM pins, the clock tree's insertion and skew, flat timing, and the
lane's electromigration figure. The run records (runs/closure_outline.rst)
give the cause of each as read from the reports and the fix that is next. The
command's routing check counts the TopMetal2 bond pads and pad pins of the 42
signal and clock pads, which the kit's cells draw there by design, as routing
above TopMetal1, so its row is a tool row and the own check
`make signoff-routing-layers` stands in, finding no wire or via of either
level above TopMetal1. The chip on the late change's lane views needs no
edit and carries the frozen chip's open rows (`anticosti-eco` in
signoff/pending).

Release 1.0 is the commit that carries this README: its figures come from
the full run at c371667. `signoff run --release` passes for the full run's
lane and lane ECO; the chip, frozen and ECO, is released from its best routed
database (top 19, equal to top 18) without sign-off (document
"Anticosti-MCB release notes").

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
| `make top-cts top-grt top-final top-route-picture` | chip clock trunk and tree, global and detailed route, repair of the routed chip in its eco variant, GDS with seal ring and fill |
| `make top-eco` | repair of the routed chip alone, on its extracted wiring (eco variant, up to `6_1_fill.odb`) |
| `make top-check-chains top-check-chain-cases` | chip scan chain check, and its bad case |
| `make signoff` | every level and the late change's ECO of each from a clean build to GDS, `signoff run --record` on each of the four configurations, then the own checks, with independent steps side by side |
| `make signoff-cases` | each own check failing on its bad input |
| `make handoff handoff-reports` | views of each level under build/handoff (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode), then its timing and IR-drop reports and their summary (document "Anticosti-MCB integration") |
| `make handoff-case` | the hand-off stopping on a missing database |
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
