source /opt/signoff/sdc.tcl

# CLOCK
set period 10000
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en_in]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# An output to the next tile drives 10 um of channel and that tile's input buffer, 4 fF with margin. The phases run
# on to the top's south edge.
set_load 4 [get_ports {eb_t0_out* eb_t1_out* wb_t0_out* wb_t1_out* dq_eb_out* dq_wb_out* vb_out* bc_out* st_out*}]
set_load 4 [get_ports {pos_out* rst_out_n scan_en_out scan_out*}]
set_load 10 [get_ports phase_data*]

# PORT BUDGETS
set outside [at_mean_arrival clk_dsp]
set_input_delay {*}$outside -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# FEEDTHROUGHS
# Window tracks and slot buses pass through the tile in this mode too, where port delays of half the period at both
# ends leave them no time. They keep their functional bound of 60 ps pin to pin, with the port delays, the
# uncertainty and the late clock arrival at the input delay's reference register added back.
if {[catch {mean_clock_arrival clk_dsp} latency]} {
  set latency [mean_clock_arrival clk_dsp SS]
}
set passing [expr {5000 + 60 + 5000 + 28 + 1.05 * $latency}]
set_max_delay $passing -from [get_ports eb_t1_in*] -to [get_ports eb_t0_out*]
set_max_delay $passing -from [get_ports wb_t1_in*] -to [get_ports wb_t0_out*]
set_max_delay $passing -from [get_ports dq_eb_in*] -to [get_ports dq_eb_out*]
set_max_delay $passing -from [get_ports dq_wb_in*] -to [get_ports dq_wb_out*]
set_max_delay $passing -from [get_ports vb_in*] -to [get_ports vb_out*]
