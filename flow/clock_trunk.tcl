# The main clock is carried from its pin at the middle of the south edge through the die centre
# to eight taps on an H-tree of equal arms, each node driving two, with a repeater on every arm
# longer than 45 um. Each tap drives two nets: its region's clock gates, directly, and its
# region's ungated registers, through a tree that the builder adds below it. A gated register
# then sees one gate and its subtree where an ungated one sees a deeper subtree, and neither
# branch is padded to the other by delay buffers.
set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set width [expr {[$core xMax] - $x0}]
set height [expr {[$core yMax] - $y0}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# an arm from (x, y) to a node at (to_x, to_y), with repeaters at most 45 um apart
proc trunk_arm {name input x y to_x to_y} {
  set length [expr {abs($to_x - $x) + abs($to_y - $y)}]
  set steps [expr {max(1, int(ceil($length / 45000.0)))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set fraction [expr {double($step) / $steps}]
    set suffix [expr {$step == $steps ? "" : "_repeater_$step"}]
    set net [trunk_buffer $name$suffix BUFx12f_ASAP7_75t_R [expr {$x + ($to_x - $x) * $fraction}] \
      [expr {$y + ($to_y - $y) * $fraction}] $net]
  }
  return $net
}

# sinks of the port clock
set port [$block findBTerm clk]
set root [$port getNet]
set gates {}
set registers {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}

# root, centre, halves, quarters and taps
set pin [$port getBBox]
foreach iterm [concat $gates $registers] {
  $iterm disconnect
}
set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set root_net [trunk_buffer clock_trunk_root BUFx12f_ASAP7_75t_R $pin_x [expr {$y0 + 2000}] $root]
set centre_x [expr {$x0 + $width / 2}]
set centre_y [expr {$y0 + $height / 2}]
set centre_net [trunk_arm clock_trunk_centre $root_net $pin_x [expr {$y0 + 2000}] $centre_x $centre_y]
set taps {}
foreach side {0 1} {
  set half_x [expr {$x0 + $width * (1 + 2 * $side) / 4}]
  set half_net [trunk_arm clock_trunk_half_$side $centre_net $centre_x $centre_y $half_x $centre_y]
  foreach row {0 1} {
    set quarter_y [expr {$y0 + $height * (1 + 2 * $row) / 4}]
    set quarter_net [trunk_arm clock_trunk_quarter_${side}_$row $half_net $half_x $centre_y $half_x $quarter_y]
    foreach column {0 1} {
      set tap_x [expr {$x0 + $width * (1 + 2 * $column + 4 * $side) / 8}]
      set tap [llength $taps]
      set tap_net [trunk_arm clock_tap_$tap $quarter_net $half_x $quarter_y $tap_x $quarter_y]
      set gate_net [trunk_buffer clock_tap_${tap}_gates BUFx16f_ASAP7_75t_R $tap_x $quarter_y $tap_net]
      set register_net [trunk_buffer clock_tap_${tap}_registers BUFx16f_ASAP7_75t_R $tap_x [expr {$quarter_y + 1080}] $tap_net]
      lappend taps [list $tap_x $quarter_y $gate_net $register_net]
    }
  }
}

# each sink to its nearest tap
proc nearest_tap {iterm taps} {
  lassign [[$iterm getInst] getLocation] x y
  set best {}
  set best_distance Inf
  foreach tap $taps {
    set distance [expr {abs($x - [lindex $tap 0]) + abs($y - [lindex $tap 1])}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}
foreach iterm $gates {
  $iterm connect [lindex [nearest_tap $iterm $taps] 2]
}
foreach iterm $registers {
  $iterm connect [lindex [nearest_tap $iterm $taps] 3]
}

# the builder's nets: the taps' register nets, every gated net and the APB clock
# The builder splits its net list at blanks, so the names go as one string, not a Tcl list.
set clock_nets {}
foreach tap $taps {
  lappend clock_nets [[lindex $tap 3] getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend clock_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets]]
utl::info FLW 530 "clock trunk: [llength $gates] gates and [llength $registers] registers on [llength $taps] taps, [llength $clock_nets] nets for the builder"
detailed_placement
