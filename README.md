# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring.

![corr_lane routed](runs/corr_lane_routed.png)

The design is not signed off. The lane (`corr_lane`) is signed off on its
current RTL: `signoff run` gives SIGNOFF PASS on its filled GDS (lane 5,
commit 3034579 for the flow, RTL c5a1a81). The chip (`anticosti`) has been taken once from synthesis to a
finished GDS with seal ring and fill (top 13, commit 5bca94f): detailed
routing ended with no violation and no antenna, but its timing is far from
met, because nets detoured around the crossing were not repaired after
global routing (runs/anticosti_route.rst). The RTL is frozen at c5a1a81 (specification,
section RTL freeze).

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` +0.101 ns at sign-off (met) | lane 5, 3034579 (RTL c5a1a81), runs/corr_lane_signoff.txt |
| same, `anticosti` | -12.282 ns at sign-off, 386 endpoints (missed) | top 13, 5bca94f (RTL c5a1a81), runs/anticosti_route.txt |
| hold at the slow and fast corners | `corr_lane` +0.026 ns at sign-off, worst corner (met); `anticosti` -2.220 ns at sign-off, worst mode and corner (missed) | lane 5; top 13 |
| core clock insertion 3.5 ns, skew 0.6 ns | lane alone: port-register skew 0.107 ns at the slow corner in sign-off, latency about 1.5 ns; both levels: insertion 7.666 ns, skew 2.649 ns at the slow corner (missed) | lane 5; `make signoff-clock-tree` on top 13 |
| starting utilization 52% | 41.6% of the chip core as synthesized (missed, see RTL freeze) | `make signoff-utilization`, c5a1a81 |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.09% at sign-off; chip passes (ir check) | lane 5; top 13 |
| electromigration | workload power: lane Metal1 rails up to 122.8% of the limit, chip VSS one segment at 104.0%, supply pads at most 71.6 of 2,730 mA (missed) | `make signoff-electromigration`, lane 5 and top 13 |
| throughput of 24 channels, at least 393 M channel-samples/s | 461.4 (bench figure `channel_msps`) | workload run, c5a1a81 |
| synthesized size, at most 1.5 times the planned cells | lane 19,639 cells with buffers (passes, at most 18,000 logic cells); top 26,819 logic cells against at most 21,000 (missed) | `signoff --only size`, c5a1a81 |
| coverage, 90% of lines and branches | lane 99.8% / 99.7%, chip 99.6% / 98.4% | `signoff --only coverage`, c5a1a81 (in CI) |
| mutants (26 of 30, 14 of 20 in control logic) | lane 29/30 and 18/20, chip 29/30 and 19/20 | `signoff --only mutants`, c5a1a81 (in CI) |
| scan flush through every chain | lane chain of 2,356 flops and four chip chains of 3,655 flops: pass | `make signoff-scan-flush`, lane 5 and top 13 |
| signal and clock routing on Metal1 to TopMetal1 | no wire or via above TopMetal1 at either level (met) | `make signoff-routing-layers`, lane 5 and top 13 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

Every run of the testbench passes at both levels, with fit results compared
exactly against the model, and at the lane's gate level in its sign-off run.

## What is closed and open

Closed: the specification, the interface, the design review table, the pad
list, the reference model and its self-check, the RTL of both levels (frozen
at c5a1a81), the testbench with coverage and mutants at both levels in CI,
the constraints of both modes, the lane to a signed-off GDS with its ECO
stage, its own fill and its views, the chip's flow through placement with
its four scan chains, its clock trunk and group-balanced tree, the chip GDS
finishing (seal ring and fill, document "GDS finishing"), and the project's
own sign-off scripts (document "Anticosti-MCB sign-off scripts").

The late change (a per-channel smoothing weight) is written as a patch on the
frozen RTL, model, testbench and documents, with two bench runs of its own:
all 11 runs pass on the patched RTL, and the 9 frozen runs pass on it with the
field at zero (document "Anticosti-MCB late change"). Its layout ECO is open.

The chip's first sign-off run (top 13) passes LVS, the grid, IR drop,
antennas, equivalence, gate-level simulation, coverage and mutants, and its
crossings pass with the entries added after it. Open,
each listed in signoff/pending with its figure: the chip's timing (flat
setup -12.472 ns, hold -2.281 ns in shift mode), clock insertion and skew,
slew and capacitance after routing, since the nets detoured around the
crossing got no repair after global routing and the clock groups were not
balanced again there; the port budgets, which count from a clock arrival of
about 6 ns; two scan outputs unknown after reset, since two chains end on
flops without a reset; electromigration on the lane's Metal1 rails; two Metal2
density rules over the lanes in the chip's DRC; the top's cell count; and the
utilization at freeze. The command's routing check counts the TopMetal2 bond
pads and pad pins of the 42 signal and clock pads, which the kit's cells draw
there by design, as routing above TopMetal1, so its row is a tool row and the
own check `make signoff-routing-layers` stands in, finding no wire or via of
either level above TopMetal1 on top 13 and lane 5.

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
| `make signoff` | every level from a clean build to GDS, `signoff run` at each level, then the own checks |
| `make signoff-cases` | each own check failing on its bad input |
| `make handoff handoff-reports` | views of each level under build/handoff (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC of each mode), then its timing and IR-drop reports and their summary (document "Anticosti-MCB integration") |
| `make handoff-case` | the hand-off stopping on a missing database |
| `make top-pad-list` | lane places, pad rows and pad list of the placed chip, written into the pad ring document |
| `make eco-rtl eco-rtl-case eco-model-check eco-bench eco-bench-frozen eco-function` | the late change (smoothing weight) applied to a copy of the frozen sources and its bad case, its model self-check, its bench, the frozen bench on it, and coverage and mutants (document "Anticosti-MCB late change") |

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
