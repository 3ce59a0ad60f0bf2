set results $::env(VIEWS_FROM)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set mode $::env(MODE)
set stage $::env(STAGE)
set constraints $::env(CONSTRAINTS)/$mode.sdc
foreach path [list $results/$stage.odb $constraints] {
  if {![file exists $path]} {
    puts stderr "views: $path is missing"
    exit 1
  }
}

# liberty for one corner
# A session holds one corner. With the slow corner loaded too, the fast model took the slow
# corner's operating conditions and clock to output tables.
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set tag [dict get {slow ss typical tt fast ff} $corner]
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $tag]_nldm_$date.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
source $platform/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

# design, parasitics and constraints
# The kit has one set of extraction rules, so the flow's SPEF serves every corner. Parasitics
# come before the constraints, whose port delays count from the clock tree's mean arrival.
# A stage before routing has no SPEF and is timed with the placement estimate.
proc load_parasitics {} {
  global results stage platform
  if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
  } else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
}
# The constraints are read without their driving cell. write_timing_model would count its delay
# into every input arc and into the clock latency, and a parent that drives the pins itself would
# then count it twice. The files are copied with that one line left out, so that the sourced
# reset exceptions are found beside them.
set ideal $work/constraints_${mode}_$corner
file mkdir $ideal
set dropped 0
foreach path [glob $::env(CONSTRAINTS)/*.sdc] {
  set file [open $path]
  set text [read $file]
  close $file
  set count [regsub -all -line {^set_driving_cell .*$} $text "# driving cell left to the parent" text]
  if {[file tail $path] eq "$mode.sdc"} {
    set dropped $count
  }
  set file [open $ideal/[file tail $path] w]
  puts -nonewline $file $text
  close $file
}
if {$dropped != 1} {
  puts stderr "views: $dropped driving cell lines in $mode.sdc, where one was expected"
  exit 1
}
read_db $results/$stage.odb
load_parasitics
set clock_tree_built 1
read_sdc $ideal/$mode.sdc
set_propagated_clock [all_clocks]

# reference pin candidates
# Every register that the constraints could refer its port delays to, with its distance from
# the mean arrival of its clock at this corner, in ps.
set offsets [open $work/offsets_${mode}_$tag.tsv w]
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure [get_name $clock]] name pins means
  if {[dict size $means] != 1} {
    puts stderr "views: no mean arrival of $name at the $corner corner"
    exit 1
  }
  set mean [lindex [dict values $means] 0]
  set nearest {}
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set offset [expr {1e12 * abs([lindex [dict values [dict get $rising $name]] 0] - $mean)}]
    set label [get_full_name $pin]
    puts $offsets "$name\t$label\t$offset"
    lappend nearest [list $offset $label]
  }
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $nearest]] 0 1]
  if {![info exists ::clock_arrival::chosen($name,$nearest)]} {
    puts stderr "views: the constraints chose another reference pin for $name than $nearest"
    exit 1
  }
}
close $offsets

# timing model
# Port delays, port loads and derates are set aside while the model is made, so it holds the
# routed timing of the block without on-chip variation, from ideally driven pins.
if {$mode ne "func"} {
  exit
}
# OpenSTA keeps each net's parasitics as reduced with the port loads of its first timing run,
# and the model would then count the 10 fF output load a second time in its load tables. The
# loads are cleared and the parasitics loaded again to avoid it.
set model $views/zumaia_mf_$tag.lib
set_load 0 [all_outputs]
load_parasitics
write_timing_model -library_name zumaia_mf_$tag -cell_name zumaia_mf $model

# supply pins
# OpenSTA writes the supply terminals as signal inputs, so they are turned into pg_pin groups
# with a voltage map at the corner's nominal supply.
set file [open $model]
set text [read $file]
close $file
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);\n} $text -> voltage]} {
  puts stderr "views: no nominal voltage in $model"
  exit 1
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch [$bterm getSigType] {
    POWER {
      set kind primary_power
      set level $voltage
    }
    GROUND {
      set kind primary_ground
      set level 0
    }
    default continue
  }
  append maps "  voltage_map ($name, $level);\n"
  set group "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }\n"
  if {![regsub "    pin\\(\"$name\"\\) \\{\n\[^\}\]*\\}\n" $text $group text]} {
    puts stderr "views: no pin group for $name in $model"
    exit 1
  }
}
regsub {\n  nom_voltage[^\n]*\n} $text "&$maps" text
set file [open $model w]
puts -nonewline $file $text
close $file

# minimum delay model
# write_timing_model keeps the latest arrival of each output arc, so its hold at the outputs is
# optimistic. A second library, zumaia_mf_TAG_min.lib, is the same model with the delay tables of
# each output arc moved earlier by the difference between the latest and the earliest arrival at
# that output; a parent reads it with read_liberty -min. The arrivals are found without derates,
# as write_timing_model finds them: from the clock's edge through the registers and macros of
# each clock for the register outputs, and from each input for the combinational arcs, counted
# from the input's own arrival, since its port delays cannot be unset. The transition tables stay
# those of the latest path.
unset_timing_derate
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_name $source] $clock
  }
}
# arrivals {output edge} -> {latest earliest} at the outputs, in ps
proc output_arrivals {from relative} {
  set found {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -from $from -${edge}_to [all_outputs] -path_delay $side -unconstrained \
                  -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        set points [get_property $end points]
        set arrival [get_property [lindex $points end] arrival]
        if {$relative} {
          set arrival [expr {$arrival - [get_property [lindex $points 0] arrival]}]
        }
        dict lappend found [list [get_full_name [$end pin]] $edge] $arrival
      }
    }
  }
  return $found
}
set spans {}
dict for {port clock} $clock_of {
  dict set spans $port [output_arrivals [all_registers -clock_pins -clock $clock] 0]
}
set lines {}
set pin ""
set related ""
set type ""
set group ""
set moved 0
set largest 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\) \{} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\([\w]*\) \{} $line -> group]} {
  } elseif {$group in {cell_rise cell_fall} && $type in {rising_edge combinational}
            && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set edge [expr {$group eq "cell_rise" ? "rise" : "fall"}]
    if {$type eq "combinational" && ![dict exists $spans $related]} {
      dict set spans $related [output_arrivals [get_ports $related] 1]
    }
    if {![dict exists $spans $related] || ![dict exists [dict get $spans $related] [list $pin $edge]]} {
      puts stderr "views: no arrival at $pin ($edge) from $related for the minimum model"
      exit 1
    }
    set arrivals [dict get [dict get $spans $related] [list $pin $edge]]
    if {[llength $arrivals] != 2} {
      puts stderr "views: [llength $arrivals] arrivals at $pin ($edge) from $related, where a latest and an earliest were expected"
      exit 1
    }
    lassign $arrivals latest earliest
    set shift [expr {$latest - $earliest}]
    set largest [expr {max($largest, $shift)}]
    set shifted {}
    foreach value [split $values ,] {
      lappend shifted [format %.5f [expr {[string trim $value] - $shift}]]
    }
    set line "$head[join $shifted ,]$tail"
    incr moved
    set group ""
  }
  lappend lines $line
}
set text [join $lines \n]
if {![regsub "library \\(zumaia_mf_$tag\\)" $text "library (zumaia_mf_${tag}_min)" text]} {
  puts stderr "views: no library group in $model"
  exit 1
}
set file [open $views/zumaia_mf_${tag}_min.lib w]
puts -nonewline $file $text
close $file
puts [format "views: minimum model with %d output delay tables moved, by up to %.1f ps" $moved $largest]
