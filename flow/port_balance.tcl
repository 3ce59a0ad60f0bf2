# Port registers behind a clock gate take the gate's branch, which the tree builder pads to the
# ungated leaves with its delay buffers. On run 26 it left the record gate's 64 port registers
# 59 ps early and two prefetch gates' 20 port registers 76 ps late at SS, over the port skew
# limit of 45.5 ps about the mean. A gate whose port registers' mean arrival lies more than
# PORT_BALANCE_PS from the mean of all port registers takes its clock from the ungated tree net
# that brings them nearest PORT_BALANCE_KEEP_PS from the mean, on the same side: the arrival is
# read at the net's pin nearest the gate, within PORT_BALANCE_UM of it. The gate is not moved all
# the way to the mean because its enable path loses what its clock gains: on run 26's routed
# database the prefetch gate's clock gating check from m_pf_ready fell to -26 ps when the gate
# was moved 77 ps earlier. Tree buffers left driving nothing are removed.
#
# Sourced with the constraints read and propagated clocks, either at the tree stage on the
# placement estimate (flow/cts_repair.tcl, PORT_BALANCE = 1) or in the ECO on the routed
# database's extracted wires (flow/eco_repair.tcl, ECO_PORT_BALANCE = 1). At the tree stage
# (trial p1) the placement estimate spread the ungated port registers over 108 ps, where the
# routed wires gave 60, and the record gate, asked to move 44 ps, moved about 113.
# The timer drops a reconnected net's extracted parasitics, so the arrivals after the move are
# estimates until the nets are routed again. The nets changed are left in ::balance_nets (name
# to dbNet), and the number of gates moved in ::balance_moved, for the ECO to route again.
source flow/port_registers.tcl
set ::balance_port_registers $port_registers
set ::balance_scan_registers $scan_port_registers
set balance_gates [expr {[info exists ::env(PORT_BALANCE_GATES)] ? $::env(PORT_BALANCE_GATES) : 1}]
set balance_registers [expr {[info exists ::env(PORT_BALANCE_REGISTERS)] ? $::env(PORT_BALANCE_REGISTERS) : 0}]
set balance_register_limit [expr {[info exists ::env(PORT_BALANCE_REGISTER_PS)] ? $::env(PORT_BALANCE_REGISTER_PS) : 38.0}]
set balance_limit [expr {[info exists ::env(PORT_BALANCE_PS)] ? $::env(PORT_BALANCE_PS) : 30.0}]
set balance_keep [expr {[info exists ::env(PORT_BALANCE_KEEP_PS)] ? $::env(PORT_BALANCE_KEEP_PS) : 28.0}]
set balance_reach [expr {[info exists ::env(PORT_BALANCE_UM)] ? $::env(PORT_BALANCE_UM) : 60.0}]
set balance_block [ord::get_db_block]
set balance_reach_dbu [expr {round($balance_reach * [$balance_block getDbUnitsPerMicron])}]
set ::balance_nets [dict create]
# The timing graph is built before any arrival is read: read on a database fresh from the disk, a
# pin's arrival has no graph behind it and the timer stops.
report_worst_slack -max
set ::balance_moved 0

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc balance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc balance_pin_arrival {iterm} {
  get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

# distance from a point to the nearest pin of a net, and that pin
proc balance_nearest {net center} {
  set best ""
  set best_distance ""
  foreach iterm [$net getITerms] {
    set place [balance_center [$iterm getInst]]
    set distance [expr {abs([lindex $place 0] - [lindex $center 0]) + abs([lindex $place 1] - [lindex $center 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $iterm
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# A held cell or net cannot be reconnected (ODB-0370), so the edit releases and holds them again.
proc balance_reconnect {iterm net} {
  set inst [$iterm getInst]
  set old_net [$iterm getNet]
  set held [list [$inst isDoNotTouch] [$old_net isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $old_net setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $held 0]
  $old_net setDoNotTouch [lindex $held 1]
  $net setDoNotTouch [lindex $held 2]
}

# ungated buffers of the main tree, from the clock port through buffers alone
set tree_nets {}
set nets [list [[$balance_block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      lappend tree_nets $out
      lappend next $out
    }
  }
  set nets $next
}

# port registers by the gate in front of them
proc balance_groups {} {
  set gates [dict create]
  set arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {![dict exists $::balance_port_registers [get_full_name $cell]]} continue
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {[set driver [balance_driver $net]] ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm A] getNet]
    }
    if {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]} {
      dict lappend gates [$driver getName] $arrival
    }
  }
  list $gates $arrivals
}
lassign [balance_groups] gates arrivals
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 570 [format "port balance: %d port registers, mean arrival %.1f ps, spread %.1f to %.1f ps" \
  [llength $arrivals] $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]

if {!$balance_gates} {
  set gates [dict create]
}
dict for {name group} $gates {
  set offset [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
  if {abs($offset) <= $balance_limit} continue
  set side [expr {$offset > 0 ? 1.0 : -1.0}]
  set gate [$balance_block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set old_net [$clock_pin getNet]
  set clock_arrival [balance_pin_arrival $clock_pin]
  set target [expr {$clock_arrival - $offset + $side * $balance_keep}]
  set center [balance_center $gate]
  set best ""
  set best_error ""
  foreach net $tree_nets {
    if {$net eq $old_net} continue
    lassign [balance_nearest $net $center] pin distance
    if {$pin eq "" || $distance > $balance_reach_dbu} continue
    set error [expr {abs([balance_pin_arrival $pin] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_pin $pin
      set best_error $error
    }
  }
  if {$best ne ""} {
    set new_offset [expr {$offset + [balance_pin_arrival $best_pin] - $clock_arrival}]
  }
  if {$best eq "" || abs($new_offset) > $balance_limit + 10.0} {
    utl::info FLW 571 [format "port balance: %s, %d port registers %+.1f ps from the mean, no tree net within reach brings them within %.0f ps" \
      $name [llength $group] $offset [expr {$balance_limit + 10.0}]]
    continue
  }
  balance_reconnect $clock_pin $best
  dict set ::balance_nets [$old_net getName] $old_net
  dict set ::balance_nets [$best getName] $best
  incr ::balance_moved
  utl::info FLW 572 [format "port balance: %s, %d port registers %+.1f ps from the mean, clocked from %s near %s/%s, now about %+.1f ps" \
    $name [llength $group] $offset [$best getName] [[$best_pin getInst] getName] [[$best_pin getMTerm] getName] $new_offset]
  utl::info FLW 574 [format "port balance: %s enable slack now %.1f ps" $name [get_property [sta::find_pin "$name/ENA"] slack_max]]

  # tree buffers left driving nothing go, back to the first one that still has a load
  set net $old_net
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [balance_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net_above [[$driver findITerm A] getNet]
    dict unset ::balance_nets [$net getName]
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    $driver setDoNotTouch 0
    $net setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $net_above
    dict set ::balance_nets [$net getName] $net
  }
}

# the port registers' spread as the timer now sees it
lassign [balance_groups] gates arrivals
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
utl::info FLW 573 [format "port balance: %d gates clocked from another tree net; mean arrival %.1f ps, spread %.1f to %.1f ps" \
  $::balance_moved $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]

# Port registers that are still early, scan ports' registers among them, take a buffer or more in
# front of their clock pin, to within PORT_BALANCE_KEEP_PS of the mean. Run after a first ECO
# round, on its extracted wires: on run 27's first round the early ones were single registers at
# the head of a scan chain (u_counters/snapshot[181] 62 ps early) and a few of their gates'
# registers, whose gates as a whole lay within the limit.
if {$balance_registers} {
  set register_pins {}
  set register_arrivals {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::balance_port_registers $name] || [dict exists $::balance_scan_registers $name]} {
      lappend register_pins $pin
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
  utl::info FLW 575 [format "port balance: %d port registers with the scan ports', mean arrival %.1f ps, spread %.1f to %.1f ps" \
    [llength $register_pins] $register_mean [expr {[tcl::mathfunc::min {*}$register_arrivals] - $register_mean}] \
    [expr {[tcl::mathfunc::max {*}$register_arrivals] - $register_mean}]]
  set buffered 0
  foreach pin $register_pins arrival $register_arrivals {
    set offset [expr {$arrival - $register_mean}]
    if {$offset >= -$balance_register_limit} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set first_offset $offset
    set count 0
    while {$offset < -$balance_keep && $count < 3} {
      set clock_iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$clock_iterm getNet]
      set place [balance_center $inst]
      set micron [$balance_block getDbUnitsPerMicron]
      incr buffered
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -load_pins [list $pin] \
        -location [list [expr {[lindex $place 0] / double($micron)}] [expr {[lindex $place 1] / double($micron)}]] \
        -buffer_name port_clock_buffer_$buffered -net_name port_clock_net_$buffered
      dict set ::balance_nets [$net getName] $net
      incr count
      incr ::balance_moved
      set offset [expr {[get_property $pin arrival_max_rise] - $register_mean}]
    }
    utl::info FLW 576 [format "port balance: %s %+.1f ps from the mean, %d clock buffers, now about %+.1f ps" \
      [get_full_name $pin] $first_offset $count $offset]
  }
}
