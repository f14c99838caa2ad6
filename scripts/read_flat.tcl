# liberty of one corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $::env(CORNER) {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
    set pad_corner slow_1p08V_3p0V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
    set pad_corner fast_1p32V_3p6V_m40C
  }
  default {
    error "unknown corner $::env(CORNER)"
  }
}
# The standard cells are read from the flow's platform, as the flow, the lane's views and sign-off
# read them. The kit's libs.ref holds a later revision, which reads the estimator's worst path
# 0.236 ns later and would hide what the hierarchy alone changes.
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# both levels
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design anticosti

set lanes [get_cells -filter "ref_name == corr_lane" *]
if {[llength $lanes] != 4} {
  error "expected four corr_lane instances, found [llength $lanes]"
}

# parasitics of both levels in one file, joined at the lane pins by flat_spef.py
read_spef $::env(FLAT_SPEF)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
