read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# cells that a chain passes through: pattern, input, output, inverting
set passes {
  sg13g2_buf_*        A   X     0
  sg13g2_dlygate*     A   X     0
  sg13g2_inv_*        A   Y     1
  sg13g2_dllrq_*      D   Q     0
  sg13g2_IOPadIn      pad p2c   0
  sg13g2_IOPadOut*    c2p pad   0
}

# the lane's own chain length, where the top places lanes on its chains
set lane_length 0
set lane_inverted 0
if {[info exists ::env(LANE_CHAINS)] && $::env(LANE_CHAINS) ne ""} {
  set file [open $::env(LANE_CHAINS)]
  if {![regexp {length (\d+) inverted (\d)} [read $file] -> lane_length lane_inverted]} {
    error "no chain in $::env(LANE_CHAINS)"
  }
  close $file
}

# Where a chain can go on from a net: to the output port, or through a scan flop or a lane, each
# reached directly or behind buffers, inverters, lockup latches and pads. Functional loads of a
# flop's output lead to none of these and drop out.
proc chain_steps {net out_name {depth 0}} {
  global passes lane_length lane_inverted
  if {$depth > 20} {
    return {}
  }
  if {[lsearch -exact [lmap term [$net getBTerms] {$term getName}] $out_name] >= 0} {
    return [list [list out $net 0 0]]
  }
  set steps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend steps [list flop [[$inst findITerm Q] getNet] 1 0]
    } elseif {$cell eq "corr_lane" && $pin eq "scan_in"} {
      if {$lane_length == 0} {
        error "chain enters [$inst getName] but the lane's chain length is not given"
      }
      lappend steps [list lane [[$inst findITerm scan_out] getNet] $lane_length $lane_inverted]
    } else {
      foreach {pattern input output inverting} $passes {
        if {[string match $pattern $cell] && $pin eq $input} {
          foreach step [chain_steps [[$inst findITerm $output] getNet] $out_name [expr {$depth + 1}]] {
            lassign $step kind next flops inverted
            lappend steps [list $kind $next $flops [expr {$inverted ^ $inverting}]]
          }
        }
      }
    }
  }
  return $steps
}

set results {}
foreach bterm [lsort -dictionary [lmap term [$block getBTerms] {$term getName}]] {
  if {![regexp {^scan_in(\[\d+\])?$} $bterm -> index]} continue
  set out_name "scan_out$index"
  set net [[$block findBTerm $bterm] getNet]
  set length 0
  set inverted 0
  set seen {}
  while 1 {
    if {[dict exists $seen [$net getName]]} {
      error "chain from $bterm loops at net [$net getName]"
    }
    dict set seen [$net getName] 1
    set steps [chain_steps $net $out_name]
    if {[llength $steps] != 1} {
      error "chain from $bterm has [llength $steps] ways on from net [$net getName] after $length flops"
    }
    lassign [lindex $steps 0] kind net flops inverting
    incr length $flops
    set inverted [expr {$inverted ^ $inverting}]
    if {$kind eq "out"} break
  }
  puts "scan_chains $bterm to $out_name length $length inverted $inverted"
  lappend results "chain $bterm length $length inverted $inverted"
}

if {[llength $results] == 0} {
  error "no scan_in port"
}
set file [open $::env(SCAN_CHAINS) w]
puts $file [join $results \n]
close $file
