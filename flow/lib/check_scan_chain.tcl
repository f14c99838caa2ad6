read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set in_port $::env(CHAIN_IN)
set out_port $::env(CHAIN_OUT)
set failures {}

# The chain is followed from the input port, through buffers and delay cells that repair put
# in, from each flop's output to the next scan input, until it reaches the output port.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

proc chain_sinks {net out_port} {
  set flops {}
  set port 0
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set following {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
          set port 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
          lappend flops $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
          lappend following [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $following
  }
  return [list $flops $port]
}

set net [[$block findBTerm $in_port] getNet]
set length 0
set last NULL
set reached_out 0
while {$net ne "NULL"} {
  lassign [chain_sinks $net $out_port] flops port
  if {$port} {
    set reached_out 1
  }
  if {[llength $flops] > 1} {
    lappend failures "[$net getName] feeds [llength $flops] scan inputs"
  }
  if {[llength $flops] != 1} {
    break
  }
  set inst [lindex $flops 0]
  if {![dict exists $scan_flops [$inst getName]] || [dict get $scan_flops [$inst getName]]} {
    lappend failures "[$inst getName] is reached twice or is a spare"
    break
  }
  dict set scan_flops [$inst getName] 1
  set last $inst
  incr length
  set net [[$inst findITerm Q] getNet]
}

if {!$reached_out} {
  lappend failures "the chain from $in_port does not reach $out_port"
}
set missing [dict size [dict filter $scan_flops value 0]]
if {$missing} {
  lappend failures "$missing of [dict size $scan_flops] scan flops are not on the chain"
}
if {$last ne "NULL"} {
  puts "check_scan_chain: $length flops from $in_port to $out_port, the last [$last getName]"
}
foreach failure $failures {
  puts "check_scan_chain: FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_scan_chain: [file tail $::env(CHECK_ODB)] passes"
