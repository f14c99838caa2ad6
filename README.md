# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring.

![corr_lane routed](runs/corr_lane_routed.png)

The design is not signed off. The lane has been taken to GDS once and through
a full sign-off run, on the RTL before its area rework (lane 3). The chip is
placed within its placement gate (top 10, on the estimator of 3f96f67 and
without scan chains), but has no clock tree or routing yet. The run on the
merged RTL with the chains stitched inside placement (top 11) stopped in
global placement on a dont_touch net, and its fix has not been run to the
end (runs/runs.rst). The RTL is not frozen.

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` routed: +0.467 ns WNS at sign-off (met) | lane 3, c102f47 (RTL fff2965), runs/corr_lane_route.txt |
| same, `anticosti` | not routed; placed -0.013 ns WNS, -0.013 ns TNS, inside the placement gate of -0.365 ns (with the 0.4 ns pre-tree allowance) | top 10, a345c25 (RTL 3f96f67), runs/anticosti_place.txt |
| hold at the slow and fast corners, 50 ps | `corr_lane` +0.261 ns slow, +0.099 ns fast at sign-off (met); chip not measured (no clock tree) | lane 3 |
| core clock insertion 3.5 ns, skew 0.6 ns | lane alone: insertion 1.478 ns, skew 0.122 ns at sign-off (the plan's lane share is 1.2 ns and 0.15 ns); chip tree not built | lane 3 |
| starting utilization 52% | 49.4% of the chip core at the 2902 x 3486 um die (outline not frozen) | top 10; `make signoff-utilization` |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.09% at sign-off; chip not run | lane 3 |
| electromigration | script proved on trial trees only (lane 23.9%, top 77.0% of the limit, SDC activity) | doc/signoff_scripts.rst |
| throughput of 24 channels, at least 393 M channel-samples/s | 461.4 (bench figure `channel_msps`) | workload run, c5a1a81 |
| synthesized size, at most 1.5 times the planned cells | lane 19,639 cells with buffers (size check passes, at most 18,000 logic cells); top 26,819 logic cells against at most 21,000 (missed) | `signoff --only size`, c5a1a81 |
| coverage, 90% of lines and branches | lane 99.8% / 99.7%, chip 99.6% / 98.4% | `signoff --only coverage`, c5a1a81 |
| mutants (26 of 30, 14 of 20 in control logic) | lane 29/30 and 18/20, chip 29/30 and 19/20 | `signoff --only mutants`, c5a1a81 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

Every run of the testbench passes at both levels (`signoff --only bench`,
c5a1a81), with fit results compared exactly against the model.

## What is closed and open

Closed: the specification, the interface, the design review table, the pad
list, the reference model and its self-check, the RTL of both levels with
the interpolated fit, the testbench with coverage and mutants at both levels,
the constraints of both modes, the lane's flow to GDS with its ECO stage and
views, the chip's flow through placement with its four scan chains, and the
project's own sign-off scripts (document "Anticosti-MCB sign-off scripts").

Open, each listed in signoff/pending with its figure: the top's cell count;
the lane's last full sign-off run on its current RTL, one SRAM output over
its capacitance limit and the record; the chip's clock trunk and tree,
routing, GDS and full sign-off run, where the global route of the placed chip
still reads -6.584 ns from detours near the band; the own scripts on final
databases (they have run only on trial inputs); the RTL freeze and the
outline at 52% utilization.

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
| `make lane-final lane-views lane-signoff` | lane to GDS, its LEF and Liberty (one session a corner), its full sign-off run |
| `make top-synth top-floorplan top-place top-groute top-picture top-early` | chip through placement and a global route, with the lane's views |
| `make top-check-chains top-check-chain-cases` | chip scan chain check, and its bad case |
| `make signoff` | every level from a clean build to GDS, `signoff run` at each level, then the own checks |
| `make signoff-cases` | each own check failing on its bad input |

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
| doc/ | specification, interface, design review, pad list, sign-off scripts |
| runs/ | run records, report excerpts and pictures |
