# Each gate's test enable is tied low here and joined to scan_en with the scan flops
# (flow/scan_swap.tcl), so that a shift clocks every flip-flop.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_REGISTERS)
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -list t:ICGx1_ASAP7_75t_R
