include = "signoff/corr_lane.limits.toml"
name = "corr_lane-eco"
design = "designs/$design.json"

# the late change on a copy of the frozen sources, made by make eco-rtl, and its layout ECO
# on the signed-off lane (make eco-lane-layout)
[vars]
design = "corr_lane_eco"
late = "build/eco/flow_lane/results/ihp-sg13g2/corr_lane/late"

# the patched lane as the flow synthesizes it (make eco-synth), against which the ECO's
# netlist is proved
[files]
synth = "build/eco/flow_lane/results/ihp-sg13g2/corr_lane/base/1_2_yosys.v"
odb = "$late/6_final.odb"
gds = "$late/6_final_filled.gds"

# The exceptions are those of the ECO on the frozen lane of release run 7 (lane 17, late 16), as
# its run lists them (late_removed.txt, late_moved.txt): first the cells removed, then the cells
# moved. Written by scripts/frozen_except.py.
[frozen]
start = "build/eco/flow_lane/results/ihp-sg13g2/corr_lane/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_29894_", "_30040_", "_30041_", "_30046_", "_30047_", "_30057_", "_30060_", "_30064_",
  "_30068_", "_30071_", "_30072_", "_30075_", "_30078_", "_30079_", "_30084_", "_30088_",
  "_30089_", "_30090_", "_30092_", "_30094_", "_30095_", "_30097_", "_30100_", "_30102_",
  "_30105_", "_30115_", "_30118_", "_30132_", "_30138_", "_30139_", "_30143_", "_30144_",
  "_30148_", "_30151_", "_30152_", "_30158_", "_30159_", "_30161_", "_30162_", "_30164_",
  "_30165_", "_34189_", "_34191_", "_34243_", "_34254_", "rebuffer9716",
  "_19337_", "_20000_", "_20072_", "_20120_", "_29917_", "_29926_", "_29938_", "_29965_",
  "_29966_", "_29972_", "_29973_", "_29980_", "_29981_", "_29987_", "_29988_", "_29989_",
  "_29999_", "_30002_", "_30003_", "_30014_", "_30026_", "_30049_", "_30050_", "_30052_",
  "_30081_", "_30083_", "_30086_", "_30093_", "_30110_", "_30129_", "_30131_", "_30133_",
  "_30135_", "_30146_", "_30147_", "_30160_", "_31724_", "_31725_", "_31727_", "_33815_",
  "_33880_", "_33883_", "_34188_", "_34199_", "_34200_", "_34201_", "_34202_", "_34230_",
  "_34234_", "_34337_", "_34388_", "_34425_", "hist_address[4]$_DFFE_PP__594", "place7670",
  "place9381", "rebuffer9715", "spare_mux4_1_0_tie", "u_shape.slot[3]$_DFFE_PN0P_",
  "u_shape.word_new[31]$_DFFE_PP__1729", "u_shape.word_new[35]$_DFFE_PP__1733",
  "u_shape.word_new[48]$_DFFE_PP__1747", "u_shape.word_smooth[14]$_DFFE_PP__1774",
]
reason = "the removed cells drove only logic that the late change replaced; the moved cells were resized by the setup repair of the new update path and legalized again, or stood within 10 um of such a cell in its row or the rows beside it and moved in its legalization"

# 3% of the 24,234 standard cells of the start database
[[goal]]
figure = "cells_moved"
max = 727

[[mode]]
name = "func"
sdc = ["constraints/corr_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corr_lane.sdc"]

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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the chip bench that tests the lane where it stands also holds the reference table
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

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

# faults of the late change, each planted in the patched copy
[[fault]]
patch = "tests/cases/eco_fault_weight_codes.patch"
fails = "bench:run/test=weights"

[[fault]]
patch = "tests/cases/eco_fault_live_weight.patch"
fails = "bench:run/test=weights"

[[fault]]
patch = "tests/cases/eco_fault_weight_at_prompt.patch"
fails = "bench:run/test=weightchange"

[[fault]]
patch = "tests/cases/eco_fault_weight_one.patch"
fails = "bench:run/test=weights"

[[fault]]
patch = "tests/cases/eco_fault_logical_shift.patch"
fails = "bench:run/test=weights"

[[fault]]
patch = "tests/cases/eco_fault_weight_truncated.patch"
fails = "bench:run/test=weights"
