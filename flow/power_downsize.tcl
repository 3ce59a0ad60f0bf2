# Power recovery by smaller cells, in the ECO on the extracted wires (flow/eco_repair.tcl), ahead
# of its design-rule and timing repair. On run 26's final database and the workload's activity at
# TT, the exclusive-or gates were the largest share of the logic's power: 14,291 XNOR2 and XOR2
# cells of drive x1 and x2 gave 3.6 mW, and their xp5 versions, with a third of the input
# capacitance, would give 1.4 mW less if all were swapped. Threshold recovery alone
# (flow/power_recovery.tcl) could give at most 0.09 mW there.
#
# The xp5 cells are narrower than the cells that they replace, so each keeps its place. The
# platform bars them from synthesis and repair for their pin access; the ECO's router checks it
# here (flow/eco_repair.tcl routes every changed net again). A swap is kept only if the worst
# setup slack through the cell's output stays at or above RECOVERY_SETUP_MARGIN and its output
# slew at SS at or below DOWNSIZE_SLEW_PS. The smaller input capacitance makes the cells ahead
# faster, which can cost hold: the ECO's hold repair follows.
set ::downsize_margin [sta::time_sta_ui [expr {$::env(RECOVERY_SETUP_MARGIN) * 1e-12}]]
set ::downsize_slew [sta::time_sta_ui [expr {$::env(DOWNSIZE_SLEW_PS) * 1e-12}]]
# from and to, by footprint; the threshold stays
set downsize_map {XNOR2x2 XNOR2xp5 XNOR2x1 XNOR2xp5 XOR2x2 XOR2xp5 XOR2x1 XOR2xp5}
set downsize_db [ord::get_db]

proc downsize_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return ""
}

set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> footprint vt]} continue
  if {![dict exists $downsize_map $footprint]} continue
  set pin [downsize_output $inst]
  if {$pin eq ""} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack <= $::downsize_margin} continue
  set smaller [$downsize_db findMaster "[dict get $downsize_map $footprint]_ASAP7_75t_$vt"]
  if {$smaller eq "NULL"} {
    utl::error FLW 580 "power downsize: no master [dict get $downsize_map $footprint]_ASAP7_75t_$vt"
  }
  lappend candidates [list $inst [$smaller getName] $master $pin]
}

proc downsize_within {pin} {
  expr {[get_property $pin slack_max] >= $::downsize_margin && [get_property $pin slew_max] <= $::downsize_slew}
}
source flow/swap_rounds.tcl
lassign [swap_in_rounds $candidates downsize_within] swapped round

# The timer's running worst slack read -722.7 ps after these swaps on run 26's database, where
# every path group's worst path was +8.1 ps, so the timing is found again in full before repair.
sta::find_timing_cmd 1
set ::downsized [llength $swapped]
utl::info FLW 582 "power downsize: $::downsized of [llength $candidates] exclusive-or cells with slack over $::env(RECOVERY_SETUP_MARGIN) ps to xp5, in $round rounds"
