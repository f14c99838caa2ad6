# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The TopMetal1 stripes run the full height and are the lane's supply pins, so the top can
# drop onto them from TopMetal2 anywhere along the lane. At a 75.6 um pitch the densest rows'
# Metal1 rails carried 0.540 mA into a stripe against their 0.440 mA limit, so a rail now meets
# a stripe of each supply every 50.4 um, which scales that current by two thirds.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 50.4 -offset 18.9 \
  -spacing 23.0 -extend_to_boundary
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# SRAM grid
# The SRAMs' supplies are upright Metal4 pins over their whole height, VDD! and VSS! in the
# periphery and VDDARRAY! over the array, so horizontal Metal5 straps every 8 um cross them all.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 8.0 -offset 2.0 -spacing 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
