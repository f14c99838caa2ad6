include = "signoff/corr_lane.limits.toml"
design = "designs/corr_lane.json"

[files]
synth = "build/flow_lane/results/ihp-sg13g2/corr_lane/base/1_2_yosys.v"
odb = "build/flow_lane/results/ihp-sg13g2/corr_lane/eco/6_final.odb"
gds = "build/flow_lane/results/ihp-sg13g2/corr_lane/eco/6_final_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/corr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the chip bench that tests the lane where it stands also holds the reference table
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# The top's registers sit at the spine, so each side of a lane-to-top hop gets about a third
# of the 7.299 ns period.
[[timing.port]]
name = "*"
input_ns = [0.2, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

# each output sized for its longest top-level wire over the four placements
[[timing.port]]
name = ["est_*", "smp_req_*"]
load_ff = 300

[[timing.port]]
name = ["stat_*"]
load_ff = 60

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "flops are swapped for scan flops after synthesis and the chain is stitched after placement"

# the pads of the chip bench that tests the lane where it stands
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit's clock gate latches its enable while the clock is low; read as plain
# logic it passes a second edge when the enable changes after the rising edge
[[mutants.keep]]
module = "clock_gate"
reason = "the kit's latch-based clock gate cell, whose latch is its function"

[[coverage.exclude]]
module = "corr_lane"
text = ["default: state_next = IDLE"]
reason = "the sequencer state is only ever assigned one of the named states that the case lists, so its default arm cannot be reached"

[[coverage.exclude]]
module = "lane_shape"
text = ["default: state_next = IDLE"]
reason = "the shape unit state is only ever assigned one of the named states that the case lists, so its default arm cannot be reached"
