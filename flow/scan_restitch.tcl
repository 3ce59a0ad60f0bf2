# Each chain keeps the flops that placement gave it, and is stitched again in the order of its
# clock leaves. Flops on one leaf net share their whole clock path, so a shift between them
# needs no hold buffer. The leaves follow each other in the order placement gave their flops,
# which keeps the chain's path north and back south to its ports.
set block [ord::get_db_block]

proc leaf_driver {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  utl::error FLW 516 "scan restitch: [$flop getName] has an undriven clock"
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# chains as placement stitched them
set chains {}
set chain -1
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $listing line] >= 0} {
  if {[regexp {^chain (\d+) } $line -> chain]} {
    dict set chains $chain {}
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      utl::error FLW 517 "scan restitch: flop $name of chain $chain is missing"
    }
    dict lappend chains $chain $flop
  } else {
    utl::error FLW 518 "scan restitch: unread line '$line'"
  }
}
close $listing

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set leaf_changes 0
foreach chain [dict keys $chains] {
  set flops [dict get $chains $chain]

  # leaves in the order of their first flop
  set leaves [dict create]
  foreach flop $flops {
    dict lappend leaves [leaf_driver $flop] $flop
  }
  set ordered [concat {*}[dict values $leaves]]
  if {[string match *first_stage* [[lindex $ordered end] getName]]} {
    set ordered [concat [lrange $ordered 0 end-2] [list [lindex $ordered end] [lindex $ordered end-1]]]
  }

  set in_buffer [$block findInst scan_in_buffer_$chain]
  set out_buffer [$block findInst scan_out_buffer_$chain]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    utl::error FLW 519 "scan restitch: port buffers of chain $chain are missing"
  }
  set previous [[$in_buffer findITerm Y] getNet]
  set last_leaf ""
  puts $report "chain $chain [llength $ordered] [expr {$chain == 15 ? "pclk" : "clk"}]"
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
    set leaf [leaf_driver $flop]
    if {$leaf ne $last_leaf} {
      incr leaf_changes
      set last_leaf $leaf
    }
    puts $report "  [$flop getName]"
  }
  set scan_output [$out_buffer findITerm A]
  $scan_output disconnect
  $scan_output connect $previous
}
close $report

# Repair buffers of the old order that now drive nothing are removed at global routing
# (flow/remove_idle_buffers.tcl). Taken out here, the resizer's repair in this session crashed on
# their pins.
utl::info FLW 520 "scan restitch: [dict size $chains] chains, $leaf_changes leaf changes along them"
