# times in ps, loads in fF

source /opt/signoff/sdc.tcl

# main clock, at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views exist only at the typical corner, so their delays carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]

# The tester holds scan enable and test mode high for the whole shift, which selects the scan
# input of every flop, opens every clock gate and hands the domain resets to the reset pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set main_arrival [at_mean_arrival clk]
set apb_arrival [at_mean_arrival pclk]

# ports
# Every port gets 4 ns of the 10 ns shift period on each side, which is tighter than any
# functional budget in absolute time. Chains 0 to 14 run on clk and chain 15 on pclk.
set main_in [get_ports {s_data_tdata* s_data_tvalid s_data_tlast s_data_tuser* m_rec_tready m_pf_ready s_reg_tdata* s_reg_tvalid s_reg_tlast s_reg_tid* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set main_out [get_ports {s_data_tready m_rec_tdata* m_rec_tvalid m_rec_tlast m_pf_valid m_pf_addr* m_pf_id* s_reg_tready scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* scan_in[15]}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$main_arrival -max 4000 $main_in
set_input_delay {*}$main_arrival -min 0 $main_in
set_output_delay {*}$main_arrival -max 4000 $main_out
set_output_delay {*}$main_arrival -min 0 $main_out
set_input_delay {*}$apb_arrival -max 4000 $apb_in
set_input_delay {*}$apb_arrival -min 0 $apb_in
set_output_delay {*}$apb_arrival -max 4000 $apb_out
set_output_delay {*}$apb_arrival -min 0 $apb_out

# resets
set_input_delay {*}$main_arrival 0 [get_ports rst_n]
set_input_delay {*}$apb_arrival 0 [get_ports presetn]

# With test mode high the reset pins drive the domain resets directly. They are asynchronous
# to the shift clocks and are held steady during a shift, so only their assertion is bounded.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clock crossings
# The two shift clocks come from separate tester channels and no chain crosses between them.
# Functional crossings still pass through their synchronisers and are bounded to one period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
