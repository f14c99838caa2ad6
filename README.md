# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring on a 3062 x 2790 um die.

![anticosti routed](runs/anticosti_routed.png)

The chip (top 34, run 12) with its four lanes, the spine and the band.

The RTL of both levels is frozen at e8ef5e3. It repairs seven defects of the
RTL of releases 1.0 to 1.2 (c5a1a81): a time mark high across the release of
reset, time marks lost behind a full measurement queue, a restart during a
channel's last block of an epoch, a disable that meets a block's dump, shape
update or save (two defects, one of which stopped the lane until reset), a
lane held at a dump past the writer's reuse of its block, and an epoch whose
first block an overrun skipped (document "Anticosti-MCB release notes",
section Repairs after release 1.2). Each defect has a case in the testbench
that failed on the old RTL and passes on the new one.

The repaired design is not signed off. Release 1.2 (release run 11 at
6c1953a, runs/anticosti_release_1_2.rst) signed off the RTL of c5a1a81 only,
and its databases do not match the frozen RTL. The repaired RTL has been laid
out once, in run 12, one `make signoff` from an empty build folder at 01e44b4
(the repaired RTL and documents, without the bench's new cases, the hand-off
step and the three flow fixes below), recorded in
runs/anticosti_release_1_3.rst:

- lane 21 (`corr_lane`) gives SIGNOFF PASS (27 checks), setup +0.251 ns and
  hold +0.117 ns;
- late 20 (`corr_lane_eco`) failed the equivalence checks, because the late
  change's cone script took two nets that lie after a place of the new logic
  as leaves of the copied logic (fixed at 896890c), and its frozen check,
  whose exceptions were still lane 17's cell names;
- top 34 (`anticosti`) failed sign-off's clock slew limit at one register of
  the host clock tree (190.5 ps against 150 ps; the sign-off ECO stage's new
  clock buffer step, e77382b) besides the routing check's tool row, at setup
  +0.262 ns and hold +0.070 ns; chip late 11 (`anticosti_eco`) failed the same
  check and its levels check on late 20. Every own check of the frozen pair
  passed.

After run 12, late 21, the late change's ECO with the fixed cone script and
the first repair's margin at 0.2 ns (2cae2d6), made on lane 21 in a clone of
its own, gives SIGNOFF PASS (31 checks) at setup +0.082 ns and hold
+0.115 ns with 54 of 722 cells moved, and its lists are the frozen exceptions
now committed. Top 34's sign-off ECO stage made again on run 12's eco
database with the clock buffer step passes sign-off's clocks and slack
checks (clock slew 102.9 ps), and the chip ECO stage on that database with
late 21's views needs no edit. The hand-off step made the lane's and the
chip's views and reports on run 12's databases. The sign-off of the repaired
design is the next `make signoff` from an empty build folder at the head.

## Targets and results

Figures are sign-off's (`signoff run`) unless an own check is named. Lane 21,
top 34 and chip late 11 are run 12 at 01e44b4, late 21 the late change's ECO
at 2cae2d6; the bench figures are the head's.

| Target (specification) | Result | Run |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` +0.251 ns, `anticosti` +0.262 ns (met) | lane 21, top 34 |
| hold at the slow and fast corners, both modes | `corr_lane` +0.117 ns, `anticosti` +0.070 ns (met) | lane 21, top 34 |
| flat timing across both levels | func setup +0.251 ns, hold +0.070 ns at the fast corner (met) | `make signoff-flat-timing`, top 34 |
| core clock insertion 3.5 ns, skew 0.6 ns | insertion 2.814 ns, skew 0.408 ns slow, 0.212 ns fast (met) | `make signoff-clock-tree`, top 34 |
| clock slew 150 ps at the typical corner; port-register skew 1.2 ns | 190.5 ps on top 34 (not met), 102.9 ps after the new clock buffer step (close trial); port skew 0.974 ns (met) | top 34, close trial |
| slew, capacitance and fanout | no pin over at any corner (met) | top 34 |
| starting utilization 52% | 51.5% of the chip core, 61.7% of the lane core (met) | `make signoff-utilization`, run 12 |
| die area at most 8.6 mm2 | 8.543 mm2, 3062 x 2790 um (met) | top 34 |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.06%, chip 0.60% (met) | lane 21, top 34 |
| electromigration | lane 11.4% (VDD) and 8.9% (VSS), chip 49.4% and 49.5% of the limit (met) | `make signoff-electromigration`, run 12 |
| DRC (IHP, no waiver), LVS, antennas | both levels clean; the strict antenna deck reports nothing on the lane and two chip gates at 200.6 and 200.5, under its 220 | lane 21, top 34, `make signoff-antenna-strict` |
| throughput of 24 channels, at least 393 M channel-samples/s | 461.4 (bench figure `channel_msps`), longest lane round 3,649 core cycles in the workload, as before | workload run, head |
| synthesized size (54,000 and 36,000 cells) | chip 34,393, lane 19,472 (met) | `signoff --only size`, run 12 |
| coverage, 90% of lines and branches | lane 99.7% / 99.7%, chip 99.6% / 98.6% | run 12's sign-off (the bench of 01e44b4) |
| mutants (26 of 30, 14 of 20 in control logic) | lane and chip 30/30 and 18/20 | CI at the head |
| scan flush through every chain | lane chain of 2,358 flops and four chip chains of 3,658 and 3,657 flops (met) | `make signoff-scan-flush`, run 12 |
| no control output unknown after reset | both levels (met) | `make signoff-reset-sim`, run 12 |
| signal and clock routing on Metal1 to TopMetal1 | no wire or via above TopMetal1 at either level (met) | `make signoff-routing-layers`, run 12 |
| late change as an ECO, at most 3% of cells moved | lane: SIGNOFF PASS, setup +0.082 ns, hold +0.115 ns, 54 of 722 cells moved (late 21); chip on late 21's views needs no edit, 0 cells moved (goal 1,304 of 43,493), judged by its ECO stage only | late 21 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

runs/signoff.csv holds the figures that release run 11's `signoff run
--record` wrote (release 1.2), and the next release run replaces them.

## What is closed and open

Closed: the specification, the interface, the design review table, the pad
list as built, the reference model and its self-check, the RTL of both
levels (frozen at e8ef5e3), the testbench with coverage and mutants at both
levels in CI, the constraints of both modes, the flow of both levels from
synthesis to GDS with seal ring and fill, the own checks of every level, the
hand-off step of `make signoff` (tried on run 12's lane and chip), and the
late change's patch and layout ECO on the repaired lane (late 21).

Open:

- The sign-off of the repaired design: one `make signoff` from an empty
  build folder at the head, with the chip and the chip on late 21's views at
  SIGNOFF OPEN on the routing tool row alone, every own check passing and
  the hand-off summary written. Until then the chip's clock slew fix is seen
  only on the close trial, and the chip on late 21's views only in the chip
  ECO stage's timing (no edit needed, func setup +0.445 ns through the lanes),
  not in a sign-off run.
- The command's routing check counts the TopMetal2 bond pads and pad pins of
  the 42 signal and clock pads, which the kit's cells draw there by design,
  as routing above TopMetal1. Its rows (`anticosti:routing:top_layer` and
  `anticosti-eco:routing:top_layer`) are tool rows, seen the same on every
  chip run with signoff 1.6d up to top 34 (run 12), and again when the check
  was tried on its own on top 26 and top 30 (`--only routing`); the own check
  `make signoff-routing-layers` stands in and passes. The chip configurations
  therefore read SIGNOFF OPEN at best, not PASS.
- Two pins of each lane are bounded at the chip only by sign-off's
  `set_max_delay -ignore_clock_latency` for asynchronous inputs (`scan_in`
  in func, `rst_n` in shift), which no view can carry; the lane views' own
  check lists them as waived with both figures and the flat check times
  them.
- Figures below release 1.2's: the lane at +0.251 ns setup (lane 20:
  +0.351 ns), the late change's lane at +0.082 ns (late 19: +0.095 ns), whose
  correct edit copies more logic onto the update path, the chip's port skew
  at 0.974 ns (top 33: 0.699 ns), and two chip gates in the strict antenna
  deck (none on top 33).
- Test cases that hit their window by the present timing, and would pass
  without testing anything if the timing moved: the disable at the prompt
  word's way to the shape unit (`inflight`) and the lane-owned write during
  another channel's decision (`framing`). The `timemark` run has no `FIT`
  packet queued ahead of its train of marks, so the worst case of the
  queue's bound is covered by its derivation in the specification, not by a
  case. A `PROMPT` made from refilled sample words (`overrun`) is checked for
  its flags only.
- The estimator's arithmetic mapped on its own (`ESTIMATOR_ARITHMETIC=1`)
  met its path at placement with 0.25 ns to spare, but lowers the starting
  utilization to 50.9%, outside the utilization check's window; it is off,
  and the chip meets setup without it.

Release 1.2 is release run 11 at 6c1953a, release 1.1 release run 3 at
1fd38a2, and release 1.0 the commit cef9c48; their accounts are
runs/anticosti_release_1_2.rst, runs/anticosti_release_1_1.rst and the
document "Anticosti-MCB release notes". Every ECO script and patch of
release 1.2 is still used by the flow of the repaired RTL.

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
