set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 501 "scan swap: no scan_en net in the netlist"
}

# Each new scan flop takes its own output on its scan input until the chains are stitched, which
# keeps the pin driven and holds the flop's value during a shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    if {[string match DFF* [$master getName]]} {
      lappend kept [$inst getName]
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$vt"]

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}

puts "scan swap: $swapped flops replaced by scan flops, [llength $kept] left as they are"

# inferred clock gates
# Synthesis ties their test enables low. They take scan_en like the units' own gates, so that a
# shift clocks every flop.
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set driver NULL
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL" || ![string match TIELO* [[$driver getMaster] getName]]} {
    utl::error FLW 502 "scan swap: the test enable of [$inst getName] is neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  dict set ties [$driver getName] $driver
  incr joined
}

# tie cells left without a load
foreach {name tie} $ties {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
puts "scan swap: $joined inferred clock gates joined to scan_en"
foreach name $kept {
  puts "scan swap: kept $name"
}

# The swap deletes the reset synchronisers' first stages, and the reset pin exceptions that
# ended on them would widen to every path from the pins. They are removed and applied again to
# the new flops.
foreach port {rst_n presetn} {
  unset_path_exceptions -from [get_ports $port]
  unset_path_exceptions -hold -from [get_ports $port]
}
source [file join [file dirname $::env(FUNC_SDC)] reset_pins.sdc]

source flow/clock_gate_merge.tcl
