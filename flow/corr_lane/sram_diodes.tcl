# SRAM input diodes
# OpenROAD leaves out the antenna ratio of the SRAM's own wiring, which its LEF gives each
# input pin as ANTENNAMAXAREACAR (up to 70.2 on A_ADDR[5], 9.8 on every A_DIN). A strict run
# of the kit's cumulative rule (Ant.b) adds it to the routed wire: lane 11 read 245.5 on u_acc
# A_ADDR[5], where check_antennas read 174.9 of 200. The router holds the wire to 200, so
# every input with an own ratio gets a diode in front of its pin. Lane 13, with diodes only
# where the own ratio exceeded 20, still read 202.0 on u_acc A_DIN[39]. Tied inputs are left
# out, since a tie cell's output already protects its short net.
#
# The clock pin's diode goes in once the tree is built, so that the tree's balance and every
# repair see its load. Put in after the lane ECO's hold repair (lane 13), it loaded the SRAM's
# leaf net unseen and the SRAM was clocked 4.6 ps later. The other diodes go in after the
# ECO's hold repair. Put in before any repair, 118 of 152 ended up on the driver's side of a
# repair buffer, away from their pins.
set ::sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *$::sram_master.lef]
if {$sram_lef eq ""} {
  error "sram_diodes: no SRAM LEF in ADDITIONAL_LEFS"
}

set ::sram_own_ratio [dict create]
set stream [open $sram_lef]
set pin ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*PIN (\S+)} $line -> name]} {
    set pin $name
    dict set ::sram_own_ratio $pin 0
  } elseif {$pin ne "" && [regexp {ANTENNAMAXAREACAR ([0-9.]+)} $line -> ratio]} {
    dict set ::sram_own_ratio $pin [expr {max([dict get $::sram_own_ratio $pin], $ratio)}]
  }
}
close $stream
if {![dict exists $::sram_own_ratio {A_ADDR[5]}] || [dict get $::sram_own_ratio {A_ADDR[5]}] == 0} {
  error "sram_diodes: no antenna ratios read from $sram_lef"
}

# the SRAM inputs that need a diode, clock or data
proc ::sram_diode_inputs {kind} {
  set inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [dict get $::sram_own_ratio $pin] == 0} {
        continue
      }
      if {([$net getSigType] eq "CLOCK") != ($kind eq "clock")} {
        continue
      }
      set tied 0
      foreach load [$net getITerms] {
        if {[$load getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        lappend inputs $iterm
      }
    }
  }
  return $inputs
}

# the first row beyond the macro's halo that runs in front of the pin, since not every stage
# has the halo setting; the rows nearest the edge run only beside the macro
proc ::sram_diode_row {block macro_box pin_x above} {
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$pin_x < [$box xMin] || $pin_x >= [$box xMax]} {
      continue
    }
    if {$above && [$box yMin] >= [$macro_box yMax]} {
      if {$best eq "NULL" || [$box yMin] < [[$best getBBox] yMin]} {
        set best $row
      }
    } elseif {!$above && [$box yMax] <= [$macro_box yMin]} {
      if {$best eq "NULL" || [$box yMax] > [[$best getBBox] yMax]} {
        set best $row
      }
    }
  }
  if {$best eq "NULL"} {
    error "sram_diodes: no row in front of the pin at x $pin_x"
  }
  return $best
}

proc ::place_sram_diodes {kind} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set placed 0
  foreach iterm [sram_diode_inputs $kind] {
    set inst [$iterm getInst]
    set macro_box [$inst getBBox]
    set pin_box [$iterm getBBox]
    set row [sram_diode_row $block $macro_box [$pin_box xMin] [expr {[$pin_box yMax] >= [$macro_box yMax]}]]
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set x [expr {min([$pin_box xMin], [$row_box xMax] - [$diode_master getWidth])}]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
    set name diode_[string map {. _ [ _ ] _} "[$inst getName]_[[$iterm getMTerm] getName]"]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect [$iterm getNet]
    $diode setOrient [$row getOrient]
    $diode setLocation $x [$row_box yMin]
    $diode setPlacementStatus PLACED
    incr placed
  }
  if {$placed == 0} {
    error "sram_diodes: no SRAM $kind input took a diode"
  }
  global_connect
  puts "sram diodes: $placed $kind inputs with an own antenna ratio"
}

# Every SRAM input that needs a diode must still share its net with one.
proc ::check_sram_diodes {} {
  set missing {}
  set inputs [concat [sram_diode_inputs clock] [sram_diode_inputs data]]
  foreach iterm $inputs {
    set found 0
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        set found 1
      }
    }
    if {!$found} {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {[llength $missing]} {
    error "sram_diodes: [llength $missing] SRAM inputs without a diode on their net: [lrange $missing 0 9]"
  }
  puts "sram diodes: all [llength $inputs] SRAM inputs with an own antenna ratio have a diode on their net"
}
