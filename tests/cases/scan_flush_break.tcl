# Two faults in copies of the stitched lane. In "cut" the middle flop shifts its own output
# again, so the chain ends there. In "enable" the middle flop's scan enable is tied low, so the
# trace passes and only the flush finds the fault.
read_db $::env(STITCHED_ODB)
set block [ord::get_db_block]

set flops [lsort [lmap inst [$block getInsts] {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]]
set middle [$block findInst [lindex $flops [expr {[llength $flops] / 2}]]]

switch $::env(FAULT) {
  cut {
    set scan_input [$middle findITerm SCD]
    $scan_input disconnect
    $scan_input connect [[$middle findITerm Q] getNet]
  }
  enable {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_fault_tie]
    set net [odb::dbNet_create $block scan_fault_low]
    [$tie findITerm L_LO] connect $net
    set enable [$middle findITerm SCE]
    $enable disconnect
    $enable connect $net
  }
}

puts "fault $::env(FAULT) at [$middle getName]"
write_db $::env(BROKEN_ODB)
write_verilog $::env(BROKEN_NETLIST)
