include = ["signoff/anticosti.limits.toml", "signoff/anticosti.common.toml"]
design = "designs/anticosti.json"

[vars]
top = "build/flow_top/results/ihp-sg13g2/anticosti/base"
final = "build/flow_top/results/ihp-sg13g2/anticosti/close"
lane = "build/flow_lane/views"

[files]
synth = "$top/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_finished.gds"

[[macro]]
name = "corr_lane"
lef = "$lane/corr_lane.lef"
gds = "build/flow_lane/results/ihp-sg13g2/corr_lane/eco/6_final_filled.gds"
lib = { slow = "$lane/corr_lane_slow.lib", typical = "$lane/corr_lane_typ.lib", fast = "$lane/corr_lane_fast.lib" }
