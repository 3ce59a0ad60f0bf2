set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc load {path} {
  if {![file exists $path]} {
    puts "FAIL: $path is missing"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  expr {double($value) / [$block getDbUnitsPerMicron]}
}

proc corners {box {grow 0}} {
  list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
}

proc overlaps {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  expr {min($a_right, $b_right) > max($a_left, $b_left) && min($a_top, $b_top) > max($a_bottom, $b_bottom)}
}

proc box_area {block box} {
  expr {[um $block [$box dx]] * [um $block [$box dy]]}
}

# cells, taps and macros over the core
proc utilisation {block {count_taps 1}} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {!$count_taps && [$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  expr {100.0 * $used / [box_area $block [$block getCoreArea]]}
}

set floorplan [load $::env(RESULTS)/2_floorplan.odb]
set placed [load $::env(RESULTS)/3_place.odb]
set core [$placed getCoreArea]

# outline, fixed at RTL freeze
proc box_text {block box} {
  format "%.3f %.3f %.3f %.3f" [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]
}
foreach {name box} [list CORE_AREA [$placed getCoreArea] DIE_AREA [$placed getDieArea]] {
  set expected [format "%.3f %.3f %.3f %.3f" {*}$::env($name)]
  set found [box_text $placed $box]
  check [expr {$found eq $expected}] "[string tolower [string map {_AREA {}} $name]] $found (fixed at $expected)"
}
set target [expr {100.0 * $::env(CORE_UTILIZATION_TARGET)}]
set start [utilisation $floorplan 0]
# The outline was sized for the target at RTL freeze. The clock gates of release 1.2 took the
# enable multiplexers out of the netlist, so a later netlist may fill it less, never more.
check [expr {$start <= $target + 1.0 && $start >= $target - 5.0}] [format "utilisation %.2f%% in the fixed outline (target %.0f%%, at most 1 point over and 5 under)" $start $target]
set final [utilisation $placed]
check [expr {$final <= 68.0}] [format "placed utilisation %.2f%% with taps (at most 68%%)" $final]
set aspect [expr {double([$core dx]) / [$core dy]}]
check [expr {abs($aspect - $::env(CORE_ASPECT)) <= 0.01}] [format "core %.3f x %.3f um, aspect %.3f (target %s)" \
  [um $placed [$core dx]] [um $placed [$core dy]] $aspect $::env(CORE_ASPECT)]

# macros
set macros {}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == 10}] "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check [expr {[$inst getOrient] in {R0 MY}}] "$name orientation [$inst getOrient]"
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement status [$inst getPlacementStatus]"
  check [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  foreach other $macros {
    if {$other ne $inst && [overlaps [corners $box] [corners [$other getBBox]]]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# keep-outs
# No row may enter a macro's halo, and no cell may sit in one.
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * [$placed getDbUnitsPerMicron]) - 1}]
set intruders 0
set rows_in_halo 0
foreach inst $macros {
  set keepout [corners [$inst getBBox] $halo]
  foreach row [$placed getRows] {
    if {[overlaps $keepout [corners [$row getBBox]]]} {
      incr rows_in_halo
    }
  }
  set macro_box($inst) $keepout
}
foreach inst [$placed getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [corners [$inst getBBox]]
  foreach macro $macros {
    if {[overlaps $macro_box($macro) $box]} {
      incr intruders
    }
  }
}
check [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside macro halos"
check [expr {$intruders == 0}] "$intruders cells inside macro halos"
set channels 0
foreach blockage [$floorplan getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr channels
  }
}
check [expr {$channels == 3}] "$channels channel blockages between facing macros"

# pins
set die [$placed getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set tolerance [expr {[$die dx] / 10}]
set edge_rules {
  s_data_* left
  m_rec_* right
  m_pf_* top
  s_reg_* top
  apb_* bottom
  scan_* bottom
  test_mode bottom
  clk bottom
  rst_n bottom
  pclk bottom
  presetn bottom
}
set misplaced {}
set counted 0
foreach bterm [$placed getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge} $edge_rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side none
  if {[$box xMin] <= [$die xMin]} {set side left}
  if {[$box xMax] >= [$die xMax]} {set side right}
  if {[$box yMin] <= [$die yMin]} {set side bottom}
  if {[$box yMax] >= [$die yMax]} {set side top}
  incr counted
  if {$side ne $expected} {
    lappend misplaced "$name on $side, expected $expected"
  } elseif {$name in {clk rst_n pclk presetn} && abs($x - $middle) > $tolerance} {
    lappend misplaced "$name [format %.1f [um $placed [expr {$x - $middle}]]] um from the middle of the south edge"
  }
}
check [expr {[llength $misplaced] == 0}] "$counted signal pins on their edges"
foreach line [lrange $misplaced 0 19] {
  puts "  $line"
}

# routing layers
set tech [[$placed getDataBase] getTech]
set top_allowed [[$tech findLayer M7] getRoutingLevel]
set levels {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend levels [$layer getName]
  }
}
check [expr {[lindex $levels end] eq "M7"}] "technology routing layers [join $levels { }]"
set flow_top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
check [expr {$flow_top ne "NULL" && [$flow_top getRoutingLevel] <= $top_allowed}] \
  "flow routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high_shapes 0
foreach net [$placed getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_allowed} {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$placed getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_allowed} {
        incr high_shapes
      }
    }
  }
}
check [expr {$high_shapes == 0}] "$high_shapes supply or pin shapes above M7"

# supplies
# Every supply pin of every instance, macros and taps included, must sit on a supply net.
set loose {}
foreach inst [$placed getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their supply net [lrange $loose 0 4]"

# scan
set plain {}
set scan 0
foreach inst [$placed getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan
  } elseif {[string match DFF* $master]} {
    lappend plain [$inst getName]
  }
}
check [expr {$scan > 0 && [llength $plain] == 0}] "$scan scan flops, [llength $plain] plain flops left"
# each scan output is driven by the last flop of its chain, through buffers or inverters
proc chain_end {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return $master
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
set stitched 0
set ports 0
foreach bterm [$placed getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  incr ports
  if {[string match SDF* [chain_end [$bterm getNet]]]} {
    incr stitched
  }
}
check [expr {$ports == 16 && $stitched == 16}] "$stitched of $ports scan outputs driven by a scan flop"

puts "floorplan check: $failures failed"
exit [expr {$failures > 0}]
