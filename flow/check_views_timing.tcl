set platform $::env(PLATFORM_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set role $::env(ROLE)
set tag $::env(TAG)

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20 ? $value : "inf"}
}

# timing models, read alone so that any warning is their own: the latest delays for max
# analysis, and the earliest for min analysis, as a parent reads them
if {$role eq "model"} {
  foreach {flag suffix label} {-max "" liberty -min _min liberty_min} {
    sta::redirect_string_begin
    read_liberty $flag $views/zumaia_mf_$tag$suffix.lib
    foreach line [split [sta::redirect_string_end] \n] {
      if {$line ne ""} {
        puts "$label\t$line"
      }
    }
    foreach pin [get_lib_pins zumaia_mf_$tag$suffix/zumaia_mf/*] {
      puts "libpin$suffix\t[get_name $pin]\t[get_property $pin direction]"
    }
  }
}

# cells of the corner
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_[string toupper $tag]_nldm_$date.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
# the kit's timing groups from output ports, as the platform's suppressions for OpenROAD
suppress_msg 1212
foreach library $libraries {
  read_liberty $library
}

# netlist
if {$role eq "model"} {
  read_verilog $work/harness.v
  link_design harness
} else {
  read_verilog $views/zumaia_mf.v
  link_design zumaia_mf
}

# constraints as handed over
if {$role eq "sdc"} {
  sta::redirect_string_begin
  read_sdc $views/zumaia_mf_$::env(MODE).sdc
  foreach line [split [sta::redirect_string_end] \n] {
    if {$line ne ""} {
      puts "sdc\t$line"
    }
  }
  puts "clocks\t[llength [all_clocks]]"
  puts "done"
  exit
}

# port timing
# Both sides take the functional constraints with the port delays counted from the clock edge
# at the port and without derates, which the model leaves out. Both sides' pins are driven
# ideally, as the model was made, since the parent drives them itself. The constraints come before
# the SPEF, so that the port loads are in the parasitics that OpenSTA reduces.
read_sdc $work/probe_$role.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# parasitics
# An output pin without a load, such as a spare SRAM read bit or a clock tree's dummy load, has
# nothing to annotate and is counted apart.
if {$role eq "design"} {
  sta::redirect_string_begin
  read_spef $views/zumaia_mf.spef
  report_parasitic_annotation -report_unannotated
  set floating 0
  set unannotated 0
  foreach line [split [sta::redirect_string_end] \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
      set net [expr {$pin in {"" NULL} ? "" : [get_nets -quiet -of_objects $pin]}]
      set dangling [expr {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2}]
      if {$pin ni {"" NULL} && $dangling} {
        incr floating
      } else {
        incr unannotated
      }
    } elseif {![regexp {^Found \d+ unannotated drivers\.$} $line] && $line ne ""} {
      puts "annotation\t$line"
    }
  }
  puts "drivers\t$unannotated\t$floating"
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
foreach port [get_ports *] {
  if {[get_name $port] in $clock_ports} continue
  puts "port\t[get_name $port]\t[get_property $port direction]\t[finite [get_property $port slack_max]]\t[finite [get_property $port slack_min]]"
}
puts "done"
