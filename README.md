# Anticosti-MCB

Anticosti-MCB is a multipath-mitigating GNSS correlator in IHP SG13G2 with a
137 MHz core clock. It takes 4-bit I/Q samples of the L1 and L2 bands at
16.368 Msps, tracks 24 channels in four hardened correlator lanes (`corr_lane`,
placed four times), normalizes and smooths each channel's correlation shape,
and fits a line-of-sight path and one reflected path to it in a shared
estimator. Configuration comes in and measurements go out over a 4-bit host
link. The chip has 11 SRAMs and an 80-pad ring on a 3062 x 2790 um die.

![anticosti routed](runs/anticosti_routed.png)

The chip (top 38, release run 17) with its four lanes, the spine and the band.

The RTL of both levels is frozen at 99e9562. It repairs nine defects of the
RTL of releases 1.0 to 1.2 (c5a1a81): a time mark high across the release of
reset, time marks lost behind a full measurement queue, a restart during a
channel's last block of an epoch, a disable that meets a block's dump, shape
update or save (two defects, one of which stopped the lane until reset), a
lane held at a dump past the writer's reuse of its block and an epoch whose
first block an overrun skipped (e8ef5e3), and lanes starved by a host that
keeps three or four requests outstanding and a `FIT` epoch off by four when
lanes deliver an epoch end out of epoch order (99e9562). The release notes
(document "Anticosti-MCB release notes", section Release 1.3)
list them. Each defect has a case in the testbench that failed on the old
RTL and passes on the new one.

Release 1.3 is release run 17: one `make signoff` from an empty build
folder in a clone of 3522398, which ended with exit status 0 after the
hand-off of the four levels, recorded in runs/anticosti_release_1_3.rst,
section Run 17. Its commit holds the frozen RTL with every bench case and
document of the repairs, the sign-off ECO stage's pin swap, the own
utilization check's rule for the late change's pair, the chip ECO's goal
from the frozen chip, and the core ring's two rings 5 um apart, for the
PDK's rule TM2.bR (5 um beside a TopMetal2 line wider than 5 um over more
than 50 um), which the rings' TopMetal2 sides had broken at 3 um apart:

- lane 26 (`corr_lane`): SIGNOFF PASS (27 checks), and `signoff run
  --release` on its databases PASS (28), setup +0.251 ns and hold +0.117 ns;
- late 25 (`corr_lane_eco`, the late change's layout ECO on lane 26): SIGNOFF
  PASS (30 checks), `--release` PASS (31), setup +0.082 ns, hold +0.115 ns,
  54 of 722 cells moved;
- top 38 (`anticosti`): SIGNOFF OPEN, 28 checks passed, on the routing
  check's tool row alone; setup +0.059 ns, hold +0.071 ns, clock slew
  118.2 ps, port skew 0.761 ns;
- chip late 15 (`anticosti_eco`): SIGNOFF OPEN, 29 checks passed, on the
  same tool row alone, with 0 cells moved (goal 1,330).

Every own check of both pairs passes. The chip configurations read SIGNOFF
OPEN, not PASS, because of the routing check's tool row (below). The PDK's
deck, which the sign-off command runs, reports no pair of TopMetal2 lines
under rule TM2.bR even where two wide lines stand too close; the own check
`make signoff-topmetal2-space` measures that rule with shielding off and
finds no pair on run 17's four GDS. It came after 3522398, so it was run by
hand on the run's GDS; `make signoff` runs it from 1ff2802 on.

Run 16 at b5c419e, with the old ring, gave top 37 (setup +0.092 ns,
physical skew 0.368 ns over the clock budget's 0.35 ns) and was stopped
during its hand-off step. Run 14 at bd06bb4 gave the same sign-off figures,
but its own starting
utilization check of the late change's pair failed (52.3% with the patched
lane, outside 51 to 52%); the check now holds that pair to the frozen
synthesis and outline, since the late change comes after RTL freeze
(document Sign-off scripts, section Utilization). Run 13, at 3e6657b, had
failed on one net that the extraction left split (`_18509_`); the sign-off
ECO stage swaps such a pin with an equivalent input of its cell (8ff477a),
and in runs 14, 16 and 17 it swapped `_46028_/B` with `A`. Run 15 at b5c419e was
stopped after its lane's sign-off.

Run 12, the trial layout of the RTL of e8ef5e3, and the flow fixes that it
led to are recorded in the same file.

## Targets and results

Figures are sign-off's (`signoff run`) unless an own check is named. Lane
26, late 25, top 38 and chip late 15 are release run 17 at 3522398, and the
bench figures and own checks are that run's.

| Target (specification) | Result | Run |
|---|---|---|
| 137 MHz, slow-corner setup with 5% OCV and 3% uncertainty | `corr_lane` +0.251 ns, `anticosti` +0.059 ns (met) | lane 26, top 38 |
| hold at the slow and fast corners, both modes | `corr_lane` +0.117 ns, `anticosti` +0.071 ns (met) | lane 26, top 38 |
| flat timing across both levels | func setup +0.059 ns, hold +0.071 ns at the fast corner, both modes and corners passing (met) | `make signoff-flat-timing`, run 17 |
| core clock insertion 3.5 ns, skew 0.6 ns | insertion 2.853 ns, skew 0.450 ns slow, 0.206 ns fast (met); physical skew 0.261 ns within the clock budget's 0.35 ns | `make signoff-clock-tree`, run 17 |
| clock slew 150 ps at the typical corner; port-register skew 1.2 ns | 118.2 ps, port skew 0.761 ns (met) | top 38 |
| slew, capacitance and fanout | no pin over at any corner (met) | top 38 |
| starting utilization 52% | 52.0% (51.999%) of the chip core, 61.7% of the lane core (met); the late change's pair is held to the frozen synthesis and outline (met), its patched lane reads 52.3% with no limit | `make signoff-utilization`, `-eco`, run 17 |
| die area at most 8.6 mm2 | 8.543 mm2, 3062 x 2790 um (met) | top 38 |
| static IR drop 3% (lane 1.0%, top 2.0%) | lane 0.06%, chip 0.64% (met) | lane 26, top 38 |
| electromigration | lane 11.4% (VDD) and 8.9% (VSS), chip 49.7% (VDD) of the limit (met) | `make signoff-electromigration`, run 17 |
| DRC (IHP, no waiver), LVS, antennas | both levels clean; the strict antenna deck reports nothing on the lane and one chip gate at 202.1, under its 220; TopMetal2 beside a wide line (rule TM2.bR, own check with shielding off): no pair at any of the four levels, 333 wide lines read at the chip | lane 26, top 38, `make signoff-antenna-strict`, `make signoff-topmetal2-space` (by hand on run 17's GDS) |
| throughput of 24 channels, at least 393 M channel-samples/s | 461.4 (bench figure `channel_msps`), longest lane round 3,649 core cycles in the workload, also with three and four `STATUS_REQ` outstanding | workload run, run 17 |
| synthesized size (54,000 and 36,000 cells) | chip 35,909, lane 19,472 (met) | sign-off's size check, run 17 |
| coverage, 90% of lines and branches | lane 100% / 100%, chip 99.7% / 98.8% | run 17's sign-off |
| mutants (26 of 30, 14 of 20 in control logic) | lane and chip 30/30 and 18/20 | run 17's sign-off, CI |
| scan flush through every chain | lane chain of 2,358 flops and four chip chains of 3,738 and 3,737 flops (met) | `make signoff-scan-flush`, run 17 |
| no control output unknown after reset | both levels (met) | `make signoff-reset-sim`, run 17 |
| signal and clock routing on Metal1 to TopMetal1 | no wire or via above TopMetal1 at either level (met) | `make signoff-routing-layers`, run 17 |
| late change as an ECO, at most 3% of cells moved | lane: SIGNOFF PASS, setup +0.082 ns, hold +0.115 ns, 54 of 722 cells moved; chip on late 25's views: no edit, 0 cells moved (goal 1,330, 3% of top 36's 44,340; top 38 has 44,341), SIGNOFF OPEN on the routing tool row alone | late 25, chip late 15 |
| `TAPS` set from the first synthesis | 20 | Anticosti-MCB specification, section Levels |

runs/signoff.csv holds the figures that run 17's `signoff run --record`
wrote on the four configurations.

## What is closed and open

Closed: the specification, the interface, the design review table, the pad
list as built, the reference model and its self-check, the RTL of both
levels (frozen at 99e9562), the testbench with coverage and mutants at both
levels in CI, the constraints of both modes, the flow of both levels from
synthesis to GDS with seal ring and fill, the own checks of every level, the
late change's patch and layout ECO on the repaired lane (late 25, SIGNOFF
PASS), the lane's sign-off (lane 26), the core ring's spacing under the
PDK's rule TM2.bR, and release 1.3 (release run 17) with the hand-off of its
four levels and its summary.

Open:

- The command's routing check counts the TopMetal2 bond pads and pad pins of
  the 42 signal and clock pads, which the kit's cells draw there by design,
  as routing above TopMetal1. Its rows (`anticosti:routing:top_layer` and
  `anticosti-eco:routing:top_layer`) are tool rows, seen the same on every
  chip run with signoff 1.6d up to top 38 (run 17, tried again there), and
  when the check was tried on its own on top 26 and top 30 (`--only
  routing`); the own check `make signoff-routing-layers` stands in and passes.
  The chip configurations therefore read SIGNOFF OPEN at best, not PASS.
- Two pins of each lane are bounded at the chip only by sign-off's
  `set_max_delay -ignore_clock_latency` for asynchronous inputs (`scan_in`
  in func, `rst_n` in shift), which no view can carry; the lane views' own
  check lists them as waived with both figures and the flat check times
  them.
- Figures below release 1.2's: the lane at +0.251 ns setup (lane 20:
  +0.351 ns), the late change's lane at +0.082 ns (late 19: +0.095 ns), whose
  correct edit copies more logic onto the update path, the chip at
  +0.059 ns (top 33: +0.278 ns), reached by delaying the multiplier's
  registers, the chip's port skew at 0.761 ns (top 33: 0.699 ns), and one
  chip gate in the strict antenna deck (none on top 33). The chip's setup
  moved from +0.092 ns (top 37) to +0.059 ns with the core ring's new
  spacing alone, which changes the layout from the supply grid on; its
  physical skew moved from 0.368 ns, over the clock budget's 0.35 ns, to
  0.261 ns.
- The PDK's deck reports no pair under rule TM2.bR, since it measures
  TopMetal2 against the wide lines derived from it with KLayout's default
  shielding (two 8 um lines 3 um apart over 200 um pass it), so the sign-off
  command's DRC row can't show that rule. The own check `make
  signoff-topmetal2-space` stands in (document Sign-off scripts, section
  TopMetal2 beside a wide line); on run 17 it was run by hand, since it came
  after the run's commit, and it was never run on a chip GDS with the old
  ring, whose GDS were not kept.
- Test cases that hit their window by the present timing, and would pass
  without testing anything if the timing moved: the disable at the prompt
  word's way to the shape unit (`inflight`) and the lane-owned write during
  another channel's decision (`framing`). The `timemark` run has no `FIT`
  packet queued ahead of its train of marks, so the worst case of the
  queue's bound is covered by its derivation in the specification, not by a
  case. A `PROMPT` made from refilled sample words (`overrun`) is checked for
  its flags only.
- The `overrun` run's case of fit requests out of epoch order holds the link
  with time marks 8 samples apart on a sample clock of 55 ns, above the
  specification's 16.368 MHz, since at 61.09 ns the marks leave the lanes a
  tenth of the link and the repaired queue lets their events through. A
  request replaced by a newer one of its channel before its fit starts does
  not occur in that case. The held-dump cases of the same run need the lane
  held 3.9 block periods and reach a round of 13,585 cycles against the
  12,855 they need.
- The `workload` run's polling case covers `STATUS_REQ` only, not
  `HIST_READ`, and checks the longest lane round against the specification's
  3,651 cycles, 2 cycles above the 3,649 that every run measures.
- The interface, section Ordering, gives one epoch less the fit queue
  (34,000 cycles) between a fit's shape read and the channel's next update.
  That does not hold when a lane waits at an epoch-end dump: in the
  out-of-order case the channel's next update follows its fit's start
  closely. The `FIT` there equals the model, and whether a fit's read can
  meet that update was not checked.
- The chip's synthesis reads 52.0% (51.999%) of the chip core, at the upper
  edge of the utilization check's window of 51 to 52%, since the estimator's
  whole request epochs add 384 flops; with the late change's lane the same
  count reads 52.3%, which the check reports without a limit, since the
  late change keeps the frozen outline.
- The estimator's arithmetic mapped on its own (`ESTIMATOR_ARITHMETIC=1`)
  met its path at placement with 0.25 ns to spare, but lowers the starting
  utilization to 50.9%, outside the utilization check's window; it is off.

Release 1.2 is release run 11 at 6c1953a, release 1.1 release run 3 at
1fd38a2, and release 1.0 the commit cef9c48; their accounts are
runs/anticosti_release_1_2.rst, runs/anticosti_release_1_1.rst and the
document "Anticosti-MCB release notes". The runs of the repaired RTL are
in runs/anticosti_release_1_3.rst. Every ECO script and patch of release
1.2 is still used by the flow of the repaired RTL.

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
| `make signoff-topmetal2-space` | TopMetal2 beside a wide line (the kit's rule TM2.bR, with shielding off) on the four final GDS |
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
