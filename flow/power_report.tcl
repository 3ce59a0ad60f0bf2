proc fail {message} {
  puts "power report FAIL: $message"
  exit 1
}

proc require {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  return $path
}

proc milliwatts {watts} {
  format %.3f [expr {$watts * 1e3}]
}

# inputs
set stage $::env(STAGE)
set database [require $::env(RESULTS)/$stage.odb]
set activity [require $::env(SAIF)]
set scope [expr {[info exists ::env(SAIF_SCOPE)] ? $::env(SAIF_SCOPE) : "zumaia_mf_tb/dut"}]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "build/platform/asap7_m7"}]
set sdc [require constraints/func.sdc]
require constraints/reset_pins.sdc
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
if {$spef ne ""} {
  require $spef
}
set report_path $::env(OUT)
set table_path [expr {[info exists ::env(TSV)] ? $::env(TSV) : "[file rootname $report_path].tsv"}]

# typical liberty
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} {
      fail "no single $group $vt typical Liberty file in the kit"
    }
    lappend libraries [lindex $found 0]
  }
}
set macro_libraries {}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend macro_libraries [require $platform/lib/NLDM/$macro.lib]
}
if {[file exists $platform/liberty_suppressions.tcl]} {
  source $platform/liberty_suppressions.tcl
}
foreach library [concat $libraries $macro_libraries] {
  read_liberty $library
}

read_db $database
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {[get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} {
      fail "no Liberty for macro [$inst getName]"
    }
  }
}

# Port delays are set against the clock arrival once the tree is built.
set after_tree [expr {[scan $stage %d] >= 4}]
set ::clock_tree_built $after_tree
read_sdc $sdc
if {$after_tree} {
  set_propagated_clock [all_clocks]
}

# parasitics
source [require $platform/setRC.tcl]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity
# The SAIF reader takes no slash in a name, so the instances are renamed as
# flow/power_activity.py wrote them while the file is read, and named back afterwards.
set renamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first / $name] < 0} continue
  if {![$inst rename [string map {/ _slash_} $name]]} {
    fail "instance $name cannot be renamed for the SAIF reader"
  }
  lappend renamed $inst $name
}
read_saif -scope $scope $activity
foreach {inst name} $renamed {
  if {![$inst rename $name]} {
    fail "instance $name cannot be named back"
  }
}
set annotated 0
set pin_count 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] eq "internal"} continue
  incr pin_count
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr annotated
  }
}
if {$pin_count == 0} {
  fail "the design has no pins"
}
set annotated_share [expr {100.0 * $annotated / $pin_count}]
if {$annotated == 0} {
  fail "read_saif annotated no pins under scope $scope"
}
if {$annotated_share < 90.0} {
  fail [format "read_saif annotated %d of %d pins (%.1f%%), under 90%%" $annotated $pin_count $annotated_share]
}

# cell kinds
set kinds [dict create]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set lib_cell [get_lib_cells -quiet */$master]
  set odb_master [[ord::get_db] findMaster $master]
  if {[$odb_master isBlock]} {
    set kind macro
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master]} {
    set kind register
  } elseif {$lib_cell eq ""} {
    set kind physical
  } elseif {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set kinds $master $kind
}

proc kind_of {inst} {
  dict get $::kinds [[$inst getMaster] getName]
}

# clock tree
# Each sink and gate keeps the nearest clock gate above it, which names its clock branch.
set branch [dict create]
set tree_cells [dict create]
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock port $port is missing or unconnected"
  }
  set front [list [list [$bterm getNet] root]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net gate
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $branch $name]} continue
        set kind [kind_of $inst]
        dict set branch $name $gate
        if {$kind eq "gate"} {
          set below $name
        } elseif {$kind eq "buffer"} {
          set below $gate
          dict set tree_cells $name 1
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $below]
          }
        }
      }
    }
    set front $next
  }
}

# groups
set group_names {registers clock_tree clock_gates hold_buffers repair_buffers logic sram physical}
set group_titles {
  registers "registers"
  clock_tree "clock tree buffers and inverters"
  clock_gates "clock gates"
  hold_buffers "hold buffers"
  repair_buffers "repair, fanout and port buffers"
  logic "logic"
  sram "SRAM macros (Liberty)"
  physical "taps, fillers and decaps"
}
set repair_patterns {rebuffer* split* wire* max_* input* output* scan_*_buffer_* place* fanout* load_slew* clone*}
foreach group $group_names {
  dict set sums $group [list 0 0.0 0.0 0.0 0.0]
}
set members [dict create]
foreach group $group_names {
  dict set members $group {}
}
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set kind [kind_of $inst]
  set leaf [lindex [split $name /.] end]
  switch $kind {
    macro {set group sram}
    gate {set group clock_gates}
    register {set group registers}
    physical {set group physical}
    buffer {
      if {[dict exists $tree_cells $name]} {
        set group clock_tree
      } elseif {[string match hold* $leaf]} {
        set group hold_buffers
      } else {
        set group logic
        foreach pattern $repair_patterns {
          if {[string match $pattern $leaf]} {
            set group repair_buffers
            break
          }
        }
      }
    }
    default {set group logic}
  }
  dict lappend members $group $inst
  set sta_inst [sta::find_instance $name]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} {
    fail "instance $name is not in the timing network"
  }
  lassign [dict get $sums $group] count internal switching leakage total
  lassign [sta::instance_power $sta_inst $scene] cell_internal cell_switching cell_leakage cell_total
  dict set sums $group [list [incr count] [expr {$internal + $cell_internal}] [expr {$switching + $cell_switching}] \
    [expr {$leakage + $cell_leakage}] [expr {$total + $cell_total}]]
}

# register clock pins
# The clock pins are set to no activity and the registers' internal power found again. The
# difference is what the liberty charges to the clock pin, with the outputs' own activity kept.
set register_pins {}
foreach inst [dict get $members registers] {
  set clock_pin [sta::find_pin [$inst getName]/CLK]
  if {$clock_pin ne "NULL" && $clock_pin ne ""} {
    lappend register_pins $clock_pin
  }
}
if {[llength $register_pins] != [llength [dict get $members registers]]} {
  fail "[llength $register_pins] CLK pins found on [llength [dict get $members registers]] registers"
}
set design [sta::design_power $scene]
set_power_activity -pins $register_pins -activity 0 -duty 0.5
set without_clock 0.0
foreach inst [dict get $members registers] {
  set without_clock [expr {$without_clock + [lindex [sta::instance_power [sta::find_instance [$inst getName]] $scene] 0]}]
}
set register_internal [lindex [dict get $sums registers] 1]
set clock_pin_internal [expr {$register_internal - $without_clock}]

set report [open $report_path w]
proc out {line} {
  puts $::report $line
  puts $line
}

out "Zumaia-MF power by group"
out ""
out "stage           $stage"
out "database        $database"
out "corner          typical (TT Liberty, RVT, LVT and SLVT)"
out "constraints     $sdc, clock tree built $after_tree"
out "parasitics      $parasitics"
out "activity        $activity, scope $scope"
out [format "annotated pins  %d of %d (%.2f%%)" $annotated $pin_count $annotated_share]
out ""

# totals
lassign [lrange $design 0 3] total_internal total_switching total_leakage total_power
set sram_count [llength $macros]
set sram_added [expr {2.0e-3 * $sram_count}]
out "== total power (mW)"
out [format "%-34s %10s" internal [milliwatts $total_internal]]
out [format "%-34s %10s" switching [milliwatts $total_switching]]
out [format "%-34s %10s" leakage [milliwatts $total_leakage]]
out [format "%-34s %10s" "total (Liberty)" [milliwatts $total_power]]
out [format "%-34s %10s" "SRAM addition, $sram_count x 2.0 mW" [milliwatts $sram_added]]
out [format "%-34s %10s" "total with SRAM addition" [milliwatts [expr {$total_power + $sram_added}]]]
out ""

# group table
out "== power by group (mW)"
out [format "%-34s %7s %10s %10s %10s %10s" group cells internal switching leakage total]
set table [open $table_path w]
puts $table [join {group cells internal_mw switching_mw leakage_mw total_mw} \t]
set check 0.0
foreach group $group_names {
  lassign [dict get $sums $group] count internal switching leakage total
  set check [expr {$check + $total}]
  out [format "%-34s %7d %10s %10s %10s %10s" [dict get $group_titles $group] $count [milliwatts $internal] \
    [milliwatts $switching] [milliwatts $leakage] [milliwatts $total]]
  puts $table [join [list $group $count [milliwatts $internal] [milliwatts $switching] [milliwatts $leakage] [milliwatts $total]] \t]
  if {$group eq "sram"} {
    out [format "%-34s %7d %10s %10s %10s %10s" "SRAM macros (specification)" $count - - - [milliwatts $sram_added]]
    puts $table [join [list sram_specification $count - - - [milliwatts $sram_added]] \t]
  }
}
close $table
set leakage_sum 0.0
foreach group $group_names {
  set leakage_sum [expr {$leakage_sum + [lindex [dict get $sums $group] 3]}]
}
out [format "%-34s %7s %10s %10s %10s %10s" "leakage total" "" "" "" [milliwatts $leakage_sum] ""]
out [format "%-34s %7s %10s" "register clock pins, internal" "" [milliwatts $clock_pin_internal]]
out [format "%-34s %7s %10s" "registers other, internal" "" [milliwatts $without_clock]]
if {abs($check - $total_power) > 1e-3 * $total_power} {
  fail "the groups add up to [milliwatts $check] mW, the design to [milliwatts $total_power] mW"
}
out ""

# clock gating
set gate_registers [dict create]
foreach inst [dict get $members clock_gates] {
  dict set gate_registers [$inst getName] 0
}
set gated 0
set unreached 0
foreach inst [dict get $members registers] {
  set name [$inst getName]
  if {![dict exists $branch $name]} {
    incr unreached
    continue
  }
  set gate [dict get $branch $name]
  if {$gate ne "root"} {
    incr gated
    dict incr gate_registers $gate
  }
}
set register_count [llength [dict get $members registers]]
if {$unreached > 0} {
  fail "$unreached registers are not reached from clk or pclk"
}
out "== clock gating"
out [format "registers behind a clock gate  %d of %d (%.1f%%)" $gated $register_count [expr {100.0 * $gated / max($register_count, 1)}]]
out [format "%-48s %9s %12s %12s" "clock gate" registers "ENA prob" "ENA toggles"]
set clock_period [expr {[get_property [get_clocks clk] period] * 1e-12}]
set gate_rows {}
dict for {gate count} $gate_registers {
  set enable [sta::find_pin $gate/ENA]
  if {$enable eq "NULL" || $enable eq ""} {
    fail "clock gate $gate has no ENA pin"
  }
  lassign [get_property $enable activity] density duty origin
  lappend gate_rows [list $gate $count $duty [expr {$density * $clock_period}] $origin]
}
foreach row [lsort -integer -decreasing -index 1 [lsort -index 0 $gate_rows]] {
  lassign $row gate count duty toggles origin
  out [format "%-48s %9d %12.4f %12.4f %s" $gate $count $duty $toggles [expr {$origin eq "saif" ? "" : "($origin)"}]]
}
out "ENA toggles are transitions per clk cycle of 0.909 ns."
out ""

# hold buffer chains
proc is_hold {inst} {
  expr {[dict exists $::hold_names [$inst getName]]}
}

proc endpoint_kind {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  switch [kind_of $inst] {
    register {
      set names {D "flop D" SI "flop SI" SE "flop SE"}
      return [expr {[dict exists $names $pin] ? [dict get $names $pin] : "other"}]
    }
    macro {return "SRAM pin"}
  }
  return other
}

proc branch_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return port
  }
  set inst_name [[$iterm getInst] getName]
  if {[dict exists $::branch $inst_name]} {
    return [dict get $::branch $inst_name]
  }
  return "none"
}

proc tally {table_name key size} {
  upvar $table_name table
  lassign [expr {[dict exists $table $key] ? [dict get $table $key] : {0 0}}] chain_count buffer_count
  dict set table $key [list [incr chain_count] [expr {$buffer_count + $size}]]
}

set hold_names [dict create]
foreach inst [dict get $members hold_buffers] {
  dict set hold_names [$inst getName] 1
}
set chains {}
foreach inst [dict get $members hold_buffers] {
  set input_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
  set driver [$input_net getFirstOutput]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} continue

  # forward along the chain to the first loads that are no hold buffers
  set buffers {}
  set ends {}
  set ports {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      lappend buffers $buffer
      foreach output [$buffer getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend ends $iterm
          }
        }
        foreach bterm [$net getBTerms] {
          lappend ports $bterm
        }
      }
    }
    set front $next
  }
  lappend chains [list $inst $buffers $ends $ports]
}

set kind_table [dict create]
set branch_table [dict create]
set unknown_paths 0
foreach chain $chains {
  lassign $chain first buffers ends ports
  set size [llength $buffers]
  set end_kinds [lsort -unique [concat [lmap iterm $ends {endpoint_kind $iterm}] [lmap bterm $ports {list "output port"}]]]
  set end_kind [expr {[llength $end_kinds] == 1 ? [lindex $end_kinds 0] : "mixed"}]
  tally kind_table $end_kind $size

  # one worst hold path through the chain
  # Where the chain ends on timing checks alone every path to them passes the chain, so the
  # paths are taken to those pins, which is far quicker than a search through the buffer.
  if {[llength $ports] == 0 && [lsearch -exact $end_kinds other] < 0 && [lsearch -exact $end_kinds "flop SE"] < 0} {
    set targets [lmap iterm $ends {sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    set path [lindex [find_timing_paths -path_delay min -to $targets -group_path_count 1 -endpoint_path_count 1] 0]
  } else {
    set last [lindex $buffers end]
    set through [lindex [lmap iterm [$last getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set path [lindex [find_timing_paths -path_delay min -through [sta::find_pin [$last getName]/[[$through getMTerm] getName]] \
      -group_path_count 1 -endpoint_path_count 1] 0]
  }
  if {$path eq ""} {
    set launch "no path"
    set capture "no path"
    incr unknown_paths
  } else {
    set launch [branch_of [get_property $path startpoint]]
    set capture [branch_of [get_property $path endpoint]]
  }
  tally branch_table [list $launch $capture] $size
}

set hold_count [llength [dict get $members hold_buffers]]
out "== hold buffers"
out [format "hold buffers %d in %d chains" $hold_count [llength $chains]]
out ""
out [format "%-14s %8s %8s" "endpoint" chains buffers]
foreach kind {"flop D" "flop SI" "flop SE" "output port" "SRAM pin" other mixed} {
  if {![dict exists $kind_table $kind]} continue
  lassign [dict get $kind_table $kind] chain_count buffer_count
  out [format "%-14s %8d %8d" $kind $chain_count $buffer_count]
}
out ""
out "worst hold path of each chain, by the clock branches of launch and capture"
out [format "%-22s %8s %8s" "branches" chains buffers]
set relation_table [dict create]
dict for {key entry} $branch_table {
  lassign $key launch capture
  if {$launch eq "no path"} {
    set relation "no path"
  } elseif {$launch eq "port"} {
    set relation "from a port"
  } elseif {$capture eq "port"} {
    set relation "to a port"
  } elseif {$launch eq $capture} {
    set relation [expr {$launch eq "root" ? "ungated to ungated" : "within one gate"}]
  } elseif {$launch eq "root"} {
    set relation "ungated to gated"
  } elseif {$capture eq "root"} {
    set relation "gated to ungated"
  } else {
    set relation "gate to another gate"
  }
  lassign $entry chain_count buffer_count
  lassign [expr {[dict exists $relation_table $relation] ? [dict get $relation_table $relation] : {0 0}}] chains_before buffers_before
  dict set relation_table $relation [list [expr {$chains_before + $chain_count}] [expr {$buffers_before + $buffer_count}]]
}
foreach relation {"ungated to ungated" "within one gate" "ungated to gated" "gated to ungated" "gate to another gate" "from a port" "to a port" "no path"} {
  if {![dict exists $relation_table $relation]} continue
  lassign [dict get $relation_table $relation] chain_count buffer_count
  out [format "%-22s %8d %8d" $relation $chain_count $buffer_count]
}
if {$unknown_paths > 0} {
  out "$unknown_paths chains have no timed hold path."
}
out "A branch is the clock gate above the register, if any."
close $report
puts "power report: $report_path and $table_path"
