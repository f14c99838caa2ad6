# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring.

![corr_lane placed](runs/corr_lane_placed.png)

The design is not signed off. It has been synthesized and placed at both
levels; clock trees, routing, GDS and the sign-off runs have not been done.

## Targets and results

| Target (specification) | Result | Run, commit |
|---|---|---|
| 137 MHz: setup at the slow corner with 5% OCV, scan flops and the pre-tree uncertainty (0.619 ns), placement gate -0.365 ns | `corr_lane` +0.242 ns WNS, 0 TNS | lane placement, RTL 4c815be (runs/corr_lane_place.txt) |
| same, `anticosti` | -3.640 ns WNS before the estimator was pipelined; new run open | top placement, c5c09e8 (runs/ table) |
| hold at slow and fast corners, 50 ps | not measured (no clock tree yet); fast-corner hold at placement -0.257 ns in the lane | lane placement, 4c815be |
| throughput of 24 channels, at least 393 M channel-samples/s | 460.6 (bench, not yet passing) | workload run, bench at 472852d |
| insertion delay 3.5 ns, skew 0.6 ns | not built yet | |
| starting utilization 52% | outline set from the lane as synthesized: lane 860.16 x 1217.16 um, die 2.642 x 3.486 mm; lane core 52.9% | lane placement, 4c815be |
| static IR drop 3% (lane 1.0%, top 2.0%) and EM | not run | |
| planned size: lane 12,000 cells (1.5 times allowed), top 14,000 own | lane 20,230, top 25,373 (flow synthesis, no ABC buffers) | open, see signoff/pending |
| `TAPS` set from the first synthesis | 20 | doc/specification.rst, section Levels |

## What is closed and open

Closed: the specification (doc/specification.rst), the interface
(doc/interface.rst), the design review table (doc/design_review.rst), the pad
list (doc/pads.rst), the reference model (model/, with its own self-check in
tests/model/), the RTL of both levels, the constraints of both modes, and the
flow of both levels through placement.

Open, each listed in tb/pending or signoff/pending with its figure: the
testbench runs that still fail, the cell counts over the planned size, the
top's placed timing, scan chain stitching, the clock trees, routing, GDS,
full sign-off runs, and the project's own scripts for insertion delay and
skew, the scan flush, the four-state reset simulation, flat timing and
electromigration.

## Building and testing

The test command is

    make ci

which `.ci/run` calls. It runs `signoff run --only lock,design,bench,mutants`
at both levels, the lane's flow through global placement with its design and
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
