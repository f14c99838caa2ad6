source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "check: FAIL $message"
}

# constraints
# A pattern that matches nothing only warns in OpenSTA, so every warning while the SDC is
# read counts as a failure here.
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*not found*} $line]} {
    fail "constraints: $line"
  }
}

# Ports that the SDC bounds only by set_max_delay (asynchronous pins, and scan pins outside
# shift mode) have no port delay, so check_setup lists them. They are taken from the
# constraints as the timer holds them, and only they are accepted.
set written_sdc [file join $::env(TMPDIR) check_design_[pid].sdc]
write_sdc -no_timestamp $written_sdc
set in [open $written_sdc]
set written [read $in]
close $in
file delete $written_sdc
set bounded_ports {}
proc record_max_delay {args} {
  global bounded_ports
  for {set index 0} {$index < [llength $args]} {incr index} {
    set side [lindex $args $index]
    if {$side ni {-from -to}} {
      continue
    }
    incr index
    foreach object [lindex $args $index] {
      if {[sta::object_type $object] eq "Port"} {
        dict set bounded_ports "$side [get_full_name $object]" $object
      }
    }
  }
}
set command ""
foreach line [split $written "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^set_max_delay\s} $command]} {
    eval [regsub {^set_max_delay} $command record_max_delay]
  }
  set command ""
}

# Endpoints behind those inputs are timed by the bound alone, and check_setup counts them as
# unconstrained as well.
set bounded_endpoints {}
set bounded_inputs [dict values [dict filter $bounded_ports key {-from *}]]
if {[llength $bounded_inputs]} {
  foreach path_end [find_timing_paths -from $bounded_inputs -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_path_delay]} {
      dict set bounded_endpoints "-to [get_full_name [get_property $path_end endpoint]]" 1
    }
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set warnings {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[string match {  *} $line] && [llength $warnings]} {
    dict lappend warnings $heading [string trim $line]
  } else {
    set heading $line
    dict set warnings $heading {}
  }
}
set bounded_behind 0
dict for {heading items} $warnings {
  set open_items {}
  foreach item $items {
    if {[regexp {input ports? missing} $heading]} {
      set side -from
    } elseif {[regexp {output ports? missing|unconstrained endpoints?} $heading]} {
      set side -to
    } else {
      set side none
    }
    if {[dict exists $bounded_ports "$side $item"]} {
      puts "check: $item is bounded by set_max_delay $side"
    } elseif {[dict exists $bounded_endpoints "$side $item"]} {
      incr bounded_behind
    } else {
      lappend open_items $item
    }
  }
  if {![llength $items] || [llength $open_items]} {
    fail "check_setup: $heading"
  }
  foreach item $open_items {
    fail "check_setup:   $item"
  }
}
if {$bounded_behind} {
  puts "check: $bounded_behind endpoints are reached only under those bounds"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned by 90 degrees ([$inst getOrient])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid at ($x, $y)"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}

# A global placement leaves cells off the rows and so off the rails. They are legalized
# in memory for the grid check, and the database file stays as it is.
if {[catch {check_placement}] && [catch {detailed_placement} message]} {
  fail "cells cannot be legalized: $message"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  utl::teeStringBegin
  set status [catch {check_power_grid -net [$net getName]} message]
  set grid_log [utl::teeStringEnd]
  if {$status || [string match {*WARNING*} $grid_log] || [string match {*ERROR*} $grid_log]} {
    fail "power grid of [$net getName]: $message"
  }
}

if {[llength $failures]} {
  puts "check: [llength $failures] failures in [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check: constraints, macros and supplies of [file tail $::env(CHECK_ODB)] pass"
