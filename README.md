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

**The design is not signed off.** Release 1.0 is the full run at commit
c371667: one `make signoff` from an empty build folder (lane 7, top 19, late 2
and chip late 2) built both levels and the late change's ECO of each, and ran
`signoff run` on all four configurations and the project's own checks. The
lane (`corr_lane`) gives SIGNOFF PASS, and so does the late change's layout
ECO of the lane (`corr_lane_eco`). The chip (`anticosti`) gives SIGNOFF OPEN:
nothing fails outside signoff/pending, where setup (0.224 ns short on 8
endpoints at the slow corner), slew and capacitance at SRAM pins and on the
test-mode net, clock slew and port skew in shift mode, and the command's
routing check (a tool row, see below) stand with their figures and causes.
The chip on the late change's lane views (`anticosti_eco`) needs no edit and
gives SIGNOFF OPEN with the same rows. The RTL is frozen at c5a1a81
(specification, section RTL freeze).

**Since release 1.0** the flow has changed. The chip's clock tree has no gate
on its trunk, regional chains for the free registers and chains of their own
for the test clock muxes; the lane builds its own clock tree (1.110 ns of
latency against 1.439 ns); a sign-off ECO stage (`make top-close`) repairs
the routed chip on sign-off's own parasitics and routes only the nets it
changed; the late change's step no longer truncates (design review, R23);
and `make signoff` runs every own check on the late change's levels too.
Release run 1, one `make signoff` in a clone of c1e31e0 with an empty build
folder (lane 10, top 22, late 11, chip late 3), gave SIGNOFF PASS for both
lane configurations, and the chip passed setup (+0.219 ns), hold
(+0.081 ns) and every clock check; it missed on one pad pin's slew
(1.382 ns against 1.2 ns) and on the own clock tree check's skew (0.699 ns
against 0.6 ns). Both causes are fixed in the flow (973ec7b, 0bdeea1).
Release run 2 at 0bdeea1 gave SIGNOFF PASS for both lane configurations and
passed `signoff run --release` on each (lane 11, and late 12 with the
lowest-bit late change), but its chip ECO stopped in antenna repair on a held
pad net; the fix (8671282) is being run in the same clone
(runs/anticosti_release_1_1.rst). Until the chip's figures are recorded
here, the figures below are release 1.0's.

## Targets and results

Figures are sign-off's (`signoff run`) unless an own check is named, all
from the full run at c371667 (lane 7, top 19, late 2, chip late 2), unless
another run is named. Each of its databases equals that of the earlier run
in brackets (lane 6, top 18, late 1, chip late 1). The clock tree, flat
timing and electromigration figures were read again from the full run's
databases with the corrected scripts; release 1.0's own scripts gave
3.568 ns and 1.062 ns, -0.446 ns and -0.010 ns, and 136.7% of the lane's
Metal1 limit.

| Target (specification) | Result | Run, commit |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` +0.068 ns (met); `anticosti` -0.224 ns, 8 of 11,455 endpoints (missed) | lane 7 and top 19, c371667 |
| hold at the slow and fast corners, both modes | `corr_lane` +0.043 ns (met); `anticosti` +0.034 ns (met) | lane 7; top 19 |
| flat timing across both levels | func setup -0.224 ns slow (missed); shift met (hold +0.034 ns slow) | `make signoff-flat-timing` with the corrected reader (7d911ce) on top 19 |
| core clock insertion 3.5 ns, skew 0.6 ns | insertion 3.536 ns, 34 sinks over; skew 1.006 ns slow, 0.440 ns fast (missed) | `make signoff-clock-tree` with the corrected reader (7d911ce) on top 19 |
| clock slew 150 ps at the typical corner; port-register skew | 158 ps at one of 5,206 pins; 1.232 ns in shift mode against 1.2 ns (missed) | top 19 |
| slew, capacitance and fanout | 14 slew pins (sample buffer data inputs) and 3 SRAM outputs over, no fanout miss (missed) | top 19 |
| starting utilization 52% | 51.7% of the chip core (met) | `make signoff-utilization`, top 19 |
| die area at most 8.6 mm2 | 8.543 mm2, 3062 x 2790 um (met) | top 19 |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.13%, chip 0.75% (met) | lane 7; top 19 |
| electromigration | lane 13.2% (VDD) and 15.6% (VSS), chip 53.6% and 50.0% of the limit (met); the late change's levels alike | `make signoff-electromigration` and `-eco` with the corrected script (fba7b99) on lane 7, top 19, late 2 and chip late 2 |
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
at 51.7% starting utilization, its global route with repair (no overflow),
its detailed route and ECO passes (no violation, no antenna), its GDS with
seal ring and fill that passes the kit's decks, the late change's layout ECO
of the lane and the chip's ECO stage on its views (document "Anticosti-MCB
late change", runs/corr_lane_late_eco.rst, runs/anticosti_late_eco.rst), one
`make signoff` from an empty build folder at c371667 that builds and signs
off all four configurations, and the hand-off views and reports of all four
(document "Anticosti-MCB integration", runs/handoff_summary.rst). The
electromigration check passes at all four levels on the full run's databases
with the corrected script (lane 13.2% and chip 53.6% of the Metal1 limit on
VDD), and its pending row is gone.

Open, each in signoff/pending with its figure, cause and attempts, as release
1.0 left them: the chip's setup, port skew in shift mode, clock slew at one
pin, the electrical misses, the clock tree's insertion and skew, and flat
timing. Top 20 and close 1 closed each of them in trial builds (above); the
rows stay until a full run on this flow confirms it. The command's routing
check counts the TopMetal2 bond pads and pad pins of the 42 signal and clock
pads, which the kit's cells draw there by design, as routing above
TopMetal1, so its row is a tool row (tried again with signoff 1.6d on the
full run's chip and on top 20, with the same 42 nets) and the own check
`make signoff-routing-layers` stands in, finding no wire or via of either
level above TopMetal1. The chip on the late change's lane views carries the
frozen chip's open rows (`anticosti-eco` in signoff/pending).

Also open:

- The next full run. The chip's tree is now balanced to lane 8's latency,
  and no trial has routed or signed off the chip on lane 8's views (top 21
  reached global route with no overflow).
- The top's physical skew, 0.327 ns in top 20 against its 0.25 ns budget, most
  of it inside the estimator's main gate.
- The estimator's arithmetic mapped on its own (`ESTIMATOR_ARITHMETIC=1`) met
  its path at placement with 0.25 ns to spare, but lowers the starting
  utilization to 50.9%, outside the utilization check's window; it is off.
  Counted without ABC's buffers, as the specification's section RTL freeze
  describes the figure, the frozen synthesis reads 49.2%, so that section
  and the check disagree.
- The lane views' input side: their scalar setup and hold ignore the chip's
  derates and the input slew at the pin, and read inputs kinder than the
  flat lane (median 0.19 ns at the slow corner, runs/anticosti_correlation.rst).
  The output side now takes sign-off's capacitance scale.
- The kit's later cell Liberty (0.1.4), which neither the flow nor sign-off
  reads, times top 19 0.22 ns worse than the platform's copy.
- The late change's offset (design review, R23 and R27 to R35) is fixed:
  the step sets its lowest bit when the shift drops a set bit, and its
  layout ECO on lane 9 (late 9, repeated as late 10) passed every sign-off
  check but the record of release 1.0's figures, with setup +0.204 ns and 6
  of 715 cells moved (runs/corr_lane_late_eco_2.rst). The review's minor
  faults are fixed in the late change document.
- The lane's clock tree is 0.024 ns over its 1.2 ns budget at its latest
  sink under the lane's own sign-off conditions (lane 8), though its mean and
  its timing view are inside it.

Release 1.0 is the commit cef9c48 and its README: its figures come from the
full run at c371667. `signoff run --release` passes for the full run's lane
and lane ECO; the chip, frozen and ECO, is released from its best routed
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
| `make top-cts top-grt top-final top-route-picture` | chip clock trunk and tree, global and detailed route, repair of the routed chip in its eco and close variants, GDS with seal ring and fill |
| `make top-eco` | repair of the routed chip alone, on its extracted wiring (eco variant, up to `6_1_fill.odb`) |
| `make top-close` | the sign-off ECO: the eco variant's chip repaired on sign-off's parasitics in func and shift mode, only the changed nets routed again, then the final report and GDS (close variant, the chip's final database) |
| `make top-check-chains top-check-chain-cases` | chip scan chain check, and its bad case |
| `make signoff` | every level and the late change's ECO of each from a clean build to GDS, `signoff run --record` on each of the four configurations, then the own checks of the frozen levels (build/signoff/own) and of the late change's levels (build/signoff/own_eco), with independent steps side by side |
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
