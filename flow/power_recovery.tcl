# Cells that timing repair took to LVT or SLVT go back to RVT where their setup slack allows.
# The three thresholds share one layout apart from the implant layers, so a swap moves no pin
# and needs no new routing. A swap only slows the cell, so hold can only gain. Each swap is
# kept only if the worst setup slack through the cell's output stays at or above the margin.
# slack properties come in the library's time unit
set margin [sta::time_sta_ui [expr {$::env(RECOVERY_SETUP_MARGIN) * 1e-12}]]
set db [ord::get_db]

# leakage at SS before and after; the other columns take the default activity
report_power -scene slow

# candidates, clock tree cells aside
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [set rvt [regsub {_ASAP7_75t_(L|SL)$} $master _ASAP7_75t_R]] || [$inst isDoNotTouch]} {
    continue
  }
  set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
  if {[llength $outputs] == 0 || [[[lindex $outputs 0] getNet] getSigType] eq "CLOCK"} {
    continue
  }
  set pin [sta::find_pin "[$inst getName]/[[[lindex $outputs 0] getMTerm] getName]"]
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack <= $margin} {
    continue
  }

  # A swap also changes the load on its input nets, so every path through them must have the margin too.
  set loaded_ok 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_slack [get_property [sta::find_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slack_max]
    if {$driver_slack ne "INF" && $driver_slack <= $margin} {
      set loaded_ok 0
    }
  }
  if {$loaded_ok} {
    lappend candidates [list $inst $rvt $master $pin]
  }
}

proc recovery_within {pin} {
  expr {[get_property $pin slack_max] >= $::recovery_margin}
}
set ::recovery_margin $margin
source flow/swap_rounds.tcl
lassign [swap_in_rounds $candidates recovery_within] swapped round
utl::info FLW 545 "power recovery: [llength $swapped] of [llength $candidates] cells with slack over $::env(RECOVERY_SETUP_MARGIN) ps back to RVT, in $round rounds"
report_power -scene slow
