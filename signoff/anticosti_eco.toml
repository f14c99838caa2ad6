include = ["signoff/anticosti.limits.toml", "signoff/anticosti.common.toml"]
name = "anticosti-eco"
design = "designs/anticosti_eco.json"

# the chip on the late change's lane views (make eco-chip-layout), with the RTL of make eco-rtl
[vars]
top = "build/flow_top/results/ihp-sg13g2/anticosti/base"
chip = "build/eco/flow_top/results/ihp-sg13g2/anticosti"
late = "build/eco/flow_lane"

# The chip's synthesis holds the lanes as black boxes, so the late change leaves it as it is.
[files]
synth = "$top/1_2_yosys.v"
odb = "$chip/late/6_final.odb"
gds = "$chip/late/6_finished.gds"

[[macro]]
name = "corr_lane"
lef = "$late/views/corr_lane.lef"
gds = "$late/results/ihp-sg13g2/corr_lane/late/6_final_filled.gds"
lib = { slow = "$late/views/corr_lane_slow.lib", typical = "$late/views/corr_lane_typ.lib", fast = "$late/views/corr_lane_fast.lib" }
report = "build/signoff/corr_lane_eco/report.json"

# The chip needs no edit for the late change, so nothing is excepted.
[frozen]
start = "$chip/start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# At most 3% of the start database's standard cells. 1,330 is 3% of the 44,340 cells of the
# chip of the frozen RTL (top 36 of run 14, the flow repeats exactly at its thread counts).
[[goal]]
figure = "cells_moved"
max = 1330
