# Port register clock balance (flow/port_balance.tcl), smaller exclusive-or cells
# (flow/power_downsize.tcl), and slew and capacitance repair on the routed database. Only new,
# resized and reconnected cells change, and only their nets and their neighbours' are routed
# again, with the nets that the router's checker marked; where the router stops on a pin without an access point, every net is routed
# again from its global-route guides. Threshold recovery (flow/power_recovery.tcl) follows the
# repair and needs no routing. With nothing else changed, the database passes with its wires
# unchanged: the marked nets alone are not routed again, since on run 10 routing again in this
# session left more markers than it cleared.
set platform $::env(PLATFORM_DIR)
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${tag}_nldm_2*.lib*] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(IN)
# The flow's fanout limit (flow/fanout.tcl) splits large nets before routing, where the wires are
# only estimated. On the routed database the extracted slew is measured, and the repair answers to
# sign-off's limits, slew and capacitance, so the fanout limit is left out of the constraints.
set sdc_in [open $::env(SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_path [file rootname $::env(OUT)].sdc
set sdc_out [open $sdc_path w]
foreach line [split $sdc_text \n] {
  if {![string match "set_max_fanout *" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_out
read_sdc $sdc_path
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# A cell's footprint is its master without the threshold, which changes no layout but the implants.
proc footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}
}

# places before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [footprint $inst]]
}

set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $platform/fastroute.tcl
global_route -start_incremental

# port registers' clock and smaller exclusive-or cells, timed on the extracted wires
set ::balance_nets [dict create]
set ::balance_moved 0
set ::env(PORT_BALANCE_GATES) $::env(ECO_PORT_BALANCE)
set ::env(PORT_BALANCE_REGISTERS) $::env(ECO_PORT_BUFFER)
if {$::env(ECO_PORT_BALANCE) || $::env(ECO_PORT_BUFFER)} {
  source flow/port_balance.tcl
}
if {$::env(ECO_DOWNSIZE)} {
  source flow/power_downsize.tcl
}

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Timing repair on the extracted wires, to the margins that release 1.2 asks of sign-off: setup at
# SS at least +16.5 ps and hold at FF at least +13.7 ps. On run 24 the flow's last hold (+9.0 ps)
# was within about 1 ps of sign-off's (+8.0 ps), but it had fallen from the 25 ps that the repair
# before routing left, so the last hold misses are mended here, where the wires are known. Clock
# tree cells stay held. Setup comes first, since the hold buffers may not take setup below it.
# Only moves that add or resize cells are allowed: the wires of new and resized cells' nets are
# routed again below, but a removed buffer, a cloned gate or swapped pins would leave old wires
# on changed nets. Setup repair only sizes cells and changes their threshold: on run 25 its
# buffering stopped the ECO (RSZ-0074) on a net whose global route reached one of its two pins.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_pin_swap \
  -skip_buffer_removal -skip_buffering
# Hold buffers may be the kit's delay cells here too, as after the tree (flow/cts_repair.tcl).
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN)
set_dont_use [get_lib_cells */HB*]
report_worst_slack -max
report_worst_slack -min
source flow/power_recovery.tcl

# The flow holds the clock tree's cells against repair (flow/clock_dont_touch.tcl), and
# global_connect passes over held cells, so their supply pins are connected here, after the last
# repair. Run 17 signed off with 1,456 such pins on no net before this.
set released 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
global_connect
utl::info FLW 541 "eco repair: $released held clock tree cells released and their supplies connected"

# With no cell added or resized, the routed database is written as it was read.
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [footprint $inst]} {
    incr repaired
  }
}
if {$repaired == 0 && $::balance_moved == 0} {
  utl::info FLW 539 "eco repair: no cell added, moved or resized; the routed database is written with its threshold swaps alone"
  write_db $::env(OUT)
  exit
}
remove_fillers

# Only new and resized cells may move: the cells that were already placed are locked while the
# placer legalises, so that no routed cell moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 1] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The dictionary is changed in place: passed by value, it was copied at every cell, which with
# the downsized cells made the search below quadratic.
proc add_nets {nets_name inst} {
  upvar $nets_name nets
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# Nets of every new, resized or moved cell lose their wires, and so do those of the cells beside
# them: the router stops (DRT-1231) on a neighbour's pin whose access the change has taken.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [footprint $inst]]} {
    lappend changed [$inst getBBox]
  }
}
# Changed areas, widened by the reach, are binned on a 5 um grid, so that each cell is tested
# only against the areas near it, since the downsized cells change over 12,000.
set reach 2000
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set areas [dict create]
foreach box $changed {
  set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  lassign $area x_low y_low x_high y_high
  for {set column [expr {$x_low / $bin}]} {$column <= $x_high / $bin} {incr column} {
    for {set row [expr {$y_low / $bin}]} {$row <= $y_high / $bin} {incr row} {
      dict lappend areas "$column,$row" $area
    }
  }
}
set nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin && !$near} {incr column} {
    for {set row [expr {[$box yMin] / $bin}]} {$row <= [$box yMax] / $bin && !$near} {incr row} {
      if {![dict exists $areas "$column,$row"]} continue
      foreach area [dict get $areas "$column,$row"] {
        lassign $area x_low y_low x_high y_high
        if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
          set near 1
          break
        }
      }
    }
  }
  if {$near} {
    add_nets nets $inst
  }
}
utl::info FLW 533 "eco repair: [llength $changed] cells changed"

source flow/eco_route.tcl
set markers_before [count_markers $::env(DRC_REPORT)]

set report [open $::env(DRC_REPORT)]
while {[gets $report line] >= 0} {
  foreach word [split [string trim $line]] {
    if {[regexp {^net:(.+)$} $word -> name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 532 "eco repair: marked net $name is not in the database"
      }
      dict set nets $name $net
    }
  }
}
close $report
dict for {name net} $::balance_nets {
  dict set nets $name $net
}

destroy_wires $nets
utl::info FLW 531 "eco repair: [dict size $nets] nets routed again"

global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net that was not
# touched. On runs 10 and 11, routing again only the nets around each such pin stopped on another
# pin three times and at last left hundreds to thousands of markers. So at the first such stop
# every signal and clock wire is destroyed, the global route's guides are kept, and the whole
# level is routed again from them, as the first detailed route was, in a session of its own
# (flow/eco_route.tcl): routed again in this session after the stop, the ECO trial on run 24's
# database failed in the router's post-processing.
utl::teeStringBegin
set failed [catch {detailed_route -droute_end_iter 20 -verbose 1 -output_drc $::env(OUT_DRC)} message]
set text [utl::teeStringEnd]
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 534 "eco repair: detailed routing failed: $message"
  }
  set all [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set all [$net getName] $net
    }
  }
  destroy_wires $all
  set unrouted [file rootname $::env(OUT)]_unrouted.odb
  write_db $unrouted
  utl::info FLW 536 "eco repair: routing stopped on $pin; all [dict size $all] nets routed again from their guides in a new session"
  set ::env(ECO_ROUTE_IN) $unrouted
  set ::env(ECO_MARKERS_BEFORE) $markers_before
  exec openroad -no_init -no_splash -threads $::env(ECO_THREADS) -exit flow/eco_route.tcl >@ stdout 2>@ stderr
  file delete $unrouted
  exit
}
eco_finish $markers_before
