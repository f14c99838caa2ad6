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

# The exceptions are those of the ECO on the frozen lane of run 12 (lane 21), made as late 21,
# as its run lists them (late_removed.txt, late_moved.txt): first the cells removed, then the
# cells moved. Written by scripts/frozen_except.py.
[frozen]
start = "build/eco/flow_lane/results/ihp-sg13g2/corr_lane/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_29675_", "_29678_", "_29682_", "_29686_", "_29687_", "_29693_", "_29694_", "_29698_",
  "_29699_", "_29700_", "_29704_", "_29708_", "_29709_", "_29711_", "_29715_", "_29717_",
  "_29721_", "_29723_", "_29727_", "_29731_", "_29733_", "_29735_", "_29741_", "_29742_",
  "_29745_", "_29748_", "_29750_", "_29754_", "_29756_", "_29759_", "_29760_", "_29761_",
  "_29762_", "_29764_", "_29765_", "_29766_", "_29769_", "_29773_", "_29776_", "_29780_",
  "_29783_", "_29787_", "_29788_", "_29791_", "_33788_", "_33800_",
  "_19114_", "_19115_", "_19290_", "_19736_", "_19759_", "_29554_", "_29566_", "_29606_",
  "_29621_", "_29624_", "_29625_", "_29626_", "_29641_", "_29642_", "_29643_", "_29655_",
  "_29674_", "_29679_", "_29683_", "_29691_", "_29702_", "_29706_", "_29713_", "_29716_",
  "_29718_", "_29722_", "_29732_", "_29744_", "_29749_", "_29751_", "_29755_", "_29767_",
  "_29781_", "_29789_", "_29790_", "_33143_", "_33145_", "_33392_", "_33757_", "_33762_",
  "_33770_", "_33779_", "_33792_", "_33796_", "_33891_", "place7442", "place7596", "place7665",
  "place7868", "place7870", "u_shape.slot[2]$_DFFE_PN0P_", "u_shape.word_new[4]$_DFFE_PP__1749",
  "u_shape.word_smooth[15]$_DFFE_PP__1775", "u_shape.word_smooth[31]$_DFFE_PP__1793",
]
reason = "the removed cells drove only logic that the late change replaced; the moved cells were resized by the setup repair of the new update path and legalized again, or stood within 10 um of such a cell in its row or the rows beside it and moved in its legalization"

# 3% of the 24,095 standard cells of the start database
[[goal]]
figure = "cells_moved"
max = 722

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
