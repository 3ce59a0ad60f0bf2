# The stock synthesis script runs with clock gates inferred just ahead of flip-flop mapping,
# where registers with an enable are still $_DFFE_ cells. The flow has no hook at that point.
set stock_file [open $::env(SCRIPTS_DIR)/synth.tcl]
set stock [read $stock_file]
close $stock_file

set anchor "# Technology mapping of flip-flops"
if {[string first $anchor $stock] < 0} {
  error "synth_gated: the stock synthesis script has no line '$anchor'"
}
eval [string map [list $anchor "source $::env(CLOCK_GATING_TCL)\n$anchor"] $stock]
