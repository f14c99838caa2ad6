# SRAM input diodes
# OpenROAD leaves out the antenna ratio of the SRAM's own wiring, which its LEF gives each
# input pin as ANTENNAMAXAREACAR (up to 70.2 on A_ADDR[5]). A strict run of the kit's
# cumulative rule (Ant.b) adds it to the routed wire: lane 11 read 245.5 on u_acc A_ADDR[5],
# where check_antennas read 174.9 of 200. The router holds the wire to 200 and up to 220 may
# stand, so each input whose own ratio exceeds 20 gets a diode in front of its pin. Tied
# inputs are left out, since a tie cell's output already protects its short net.
set sram_own_limit 20
set sram_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
if {$sram_lef eq ""} {
  error "sram_diodes: no SRAM LEF in ADDITIONAL_LEFS"
}

set own_ratio [dict create]
set stream [open $sram_lef]
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
    dict set own_ratio $pin 0
  } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
    dict set own_ratio $pin [expr {max([dict get $own_ratio $pin], $ratio)}]
  }
}
close $stream
if {![dict exists $own_ratio {A_ADDR[5]}] || [dict get $own_ratio {A_ADDR[5]}] <= $sram_own_limit} {
  error "sram_diodes: no antenna ratios read from $sram_lef"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
set sram_diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    continue
  }
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [dict get $own_ratio $pin] <= $sram_own_limit} {
      continue
    }
    set tied 0
    foreach load [$net getITerms] {
      if {[$load getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }

    set pin_box [$iterm getBBox]
    set gap [expr {round(($halo_y + 1) * $dbu)}]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] + $gap}]
    } else {
      set y [expr {[$macro_box yMin] - $gap - [$diode_master getHeight]}]
    }
    set name diode_[string map {. _ [ _ ] _} "[$inst getName]_$pin"]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect $net
    $diode setLocation [$pin_box xMin] $y
    $diode setPlacementStatus PLACED
    incr sram_diodes
  }
}
global_connect
puts "sram diodes: $sram_diodes inputs with an own antenna ratio above $sram_own_limit"
