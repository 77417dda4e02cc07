# CLOCKS
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
set_case_analysis 0 [get_ports scan_en]

# PORTS
# The port delays are zero, so that the times read as the block's own needs at its inputs and its clock to output.
set dsp_chains_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8]}]
set dsp_chains_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_input_delay 0 -clock clk_dsp [concat [get_ports {rst_dsp_n eq_valid eq_data*}] $dsp_chains_in]
set_output_delay 0 -clock clk_dsp [concat [get_ports {dr_valid dr_phase*}] $dsp_chains_out]
set_input_delay 0 -clock pclk [get_ports {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set_output_delay 0 -clock pclk [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
