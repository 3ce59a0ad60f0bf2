# registers on port paths
# Scan ports and resets carry no functional budget, so they are left out.
set excluded {rst_n presetn scan_en test_mode scan_in* scan_out*}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend excluded [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  set keep 1
  foreach pattern $excluded {
    if {[string match $pattern $name]} {
      set keep 0
    }
  }
  if {$keep} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach cell [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to $data_outputs -startpoints_only -flat -only_cells] {
  dict set port_registers [get_full_name $cell] 1
}

# registers on the scan ports, which sign-off counts among the port registers too
set scan_port_registers [dict create]
foreach cell [get_fanout -from [get_ports -quiet scan_in*] -endpoints_only -flat -only_cells] {
  dict set scan_port_registers [get_full_name $cell] 1
}
foreach cell [get_fanin -to [get_ports -quiet scan_out*] -startpoints_only -flat -only_cells] {
  dict set scan_port_registers [get_full_name $cell] 1
}
