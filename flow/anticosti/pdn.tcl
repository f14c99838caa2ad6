# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# chip grid
# The ring is strapped to the core-side pins of the ten VDD and ten VSS pads. TopMetal2 runs
# across the whole core, over the lanes too, and TopMetal1 comes down to the rails only in the
# spine, the band and the margins, since the lanes block it. The 28 um offset keeps every
# TopMetal2 stripe clear of the lanes' north and south edges. At a 75.6 um pitch from a 20 um
# offset, a Metal1 rail at the band's west end, where the sample registers stand beside the
# ring, carried 104% of its current limit into the ring, so TopMetal1 now meets the rails every
# 50.4 um from 10 um inside the core. The two rings stand 5 um apart, since the kit's rule
# TM2.bR asks for 5 um beside a TopMetal2 line wider than 5 um over a parallel run of more than
# 50 um, and the rings' TopMetal2 sides are 8 um wide and as long as the core. Their outer edge
# is then 25 um outside the core, 5.4 um inside the pads' inner edge at the west and east and
# 6.5 um at the south and north.
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_ring -grid chip -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.0 \
  -connect_to_pads
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 10.0 -extend_to_core_ring
add_pdn_stripe -grid chip -layer TopMetal2 -width 8.0 -pitch 75.6 -offset 28.0 -extend_to_core_ring
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}

# lane grid
# Each lane's supply pins are full-height TopMetal1 stripes, joined from the chip's TopMetal2.
define_pdn_grid -macro -name lanes -cells corr_lane -grid_over_pg_pins -voltage_domains CORE
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supplies are upright Metal4 pins, so horizontal Metal5 straps cross them all and
# meet the band's TopMetal1 stripes above.
define_pdn_grid -macro -name srams -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} \
  -grid_over_boundary -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid srams -layer Metal5 -width 4.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
