source /opt/signoff/sdc.tcl

# CLOCKS
set dsp_period 941
set apb_period 10000
create_clock -name clk_dsp -period $dsp_period [get_ports clk_dsp]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk_dsp pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp pclk}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan enable is low in functional operation; the shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK_DSP: EQUALIZER AND DEROTATOR
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 330 [get_ports {eq_valid eq_data*}]
set_input_delay {*}$dsp_outside -min 0 [get_ports {eq_valid eq_data*}]
set_output_delay {*}$dsp_outside -max 375 [get_ports {dr_valid dr_phase*}]

# The derotator is clocked 595 ps after our clk_dsp pin, and new data must not reach it before that edge plus the hold
# uncertainty. Counted from our mean register arrival M, that is an output -min of M - 595, which is 0 or less
# because the insertion delay is at most 595 ps.
set derotator_clock 595
set_output_delay {*}$dsp_outside -min [expr {[mean_clock_arrival clk_dsp] - $derotator_clock}] \
  [get_ports {dr_valid dr_phase*}]

# CLK_DSP: SCAN CHAINS 0 TO 8
# The scan ports carry nothing in this mode. They keep the budgets of the other ports of their clock, so that no path
# is left open.
set dsp_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set dsp_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$dsp_outside -max 330 $dsp_scan_in
set_input_delay {*}$dsp_outside -min 0 $dsp_scan_in
set_output_delay {*}$dsp_outside -max 375 $dsp_scan_out
set_output_delay {*}$dsp_outside -min 0 $dsp_scan_out

# PCLK: APB AND SCAN CHAIN 9
set apb_outside [at_mean_arrival pclk]
set_input_delay {*}$apb_outside -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set_output_delay {*}$apb_outside -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]

# ASYNCHRONOUS RESETS
# Both resets arrive with no clock; the bounds below time their assertion.
set_input_delay 0 [get_ports {rst_dsp_n presetn}]

# rst_dsp_n is an asynchronous input that only the clk_dsp reset synchronizer takes. Its assertion must reach both
# stages within one clk_dsp period; release is timed by the synchronizer, so hold is not checked.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]

# presetn is an asynchronous input that only the pclk reset synchronizer takes, bounded like rst_dsp_n.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# Configuration words cross from pclk as data held under a request toggle that cpr_sync takes two clk_dsp edges to
# pass. One clk_dsp period settles every bit before the toggle is seen. The destination never samples them as they
# change, so hold is not checked.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]

# Status words, the acknowledge and ready cross from clk_dsp the same way, into cpr_sync stages or under a
# synchronized toggle, so the same bound keeps each bit ahead of the toggle and hold is not checked.
set_max_delay $dsp_period -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
