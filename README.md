# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring.

![anticosti placed](runs/anticosti_placed.png)

The design is not signed off. Both levels have been synthesized and placed;
the top misses its placement timing gate. Clock trees, routing, GDS and the
full sign-off runs have not been done.

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| 137 MHz, placement gate: slow-corner setup with 5% OCV, scan flops and the pre-tree uncertainty (0.619 ns) at least -0.365 ns | `corr_lane` +0.242 ns WNS, 0 TNS (met) | lane 2, RTL 4c815be (runs/corr_lane_place.txt) |
| same, `anticosti` | -2.735 ns WNS, -274.7 ns TNS (missed; best -1.811 ns on RTL d154c0f) | top 5, b21cf53 (runs/anticosti_place.txt) |
| hold at the slow and fast corners, 50 ps | not measured (no clock tree or hold repair yet); fast hold at placement -0.257 ns (lane), -0.270 ns (top) | lane 2, top 5 |
| throughput of 24 channels, at least 393 M channel-samples/s | 460.6 (bench figure `channel_msps`, longest lane round 3,655 cycles) | workload run, b21cf53 |
| insertion delay 3.5 ns, skew 0.6 ns | not built yet | |
| starting utilization 52% | outline not frozen; set from the lane as synthesized: lane 860.16 x 1217.16 um (52.9% of its core), die 2.642 x 3.486 mm | runs/lane_outline.rst |
| static IR drop 3% (lane 1.0%, top 2.0%), electromigration | not run | |
| planned size: lane 12,000 cells, top 14,000 own (1.5 times allowed in synthesis) | lane 20,228, top 25,876 logic cells (missed) | `signoff --only size`, b21cf53 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

Testbench (`signoff --only bench`, b21cf53): 11 of 14 items pass at the chip
level (workload, databits, reset, timemark, framing, reftable). The restart,
inflight and overrun runs fail only on fit results outside the model's
tolerance; their causes are in signoff/pending.

## What is closed and open

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the design review table (doc/design_review.rst), the pad
list (doc/pads.rst), the reference model (model/, with its own self-check in
tests/model/), the RTL of both levels, the constraints of both modes, and the
flow of both levels through placement.

Open, each listed in signoff/pending with its figure: the three testbench
runs with fit precision misses, mutants (which need every run to pass), the
cell counts over the planned size, the top's placed timing, scan chain
stitching, the clock trees, routing, GDS and the full sign-off runs. The
project's own scripts for insertion delay and skew, the scan flush, the
four-state reset simulation, flat timing and electromigration are not written
yet.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs the reference model's self-check,
`signoff run --only lock,design,bench,mutants` at both levels, the lane's flow through global placement with its design and
floorplan checks (each shown failing on the damaged case in tests/cases/),
and `signoff run --early` on the placed lane and the synthesized top.

Other targets: `make lane-place lane-views lane-picture` for the lane, and
`make top-synth top-place top-picture top-early` for the chip, which needs the
lane's views first.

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
| scripts/, tests/ | floorplan and scan target check, its bad cases, the model's self-check |
| doc/ | specification, interface, design review, pad list |
| runs/ | run records, report excerpts and pictures |
