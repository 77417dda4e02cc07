source /opt/signoff/sdc.tcl

# CLOCKS
set period 10000
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks {clk_dsp pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_dsp pclk}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# TIED SLOTS
# Slots of the slot buses that reach past an end of the row carry the top's ties, or a tile's low slot 0, through
# the tiles as buffered wire, up to the register at slot 8. The tiles' views give those pins no function, so the
# constants are set where they enter each tile. An increment slot j is bits 2j and 2j + 1.
proc tied_slot {slot distance} { expr {$slot >= $distance && ($slot < 8 || $slot - $distance >= 8)} }
for {set tile 0} {$tile < 16} {incr tile} {
  set name [format u_tile_%02d $tile]
  for {set slot 0} {$slot < 15} {incr slot} {
    foreach {bus distance} [list dq_eb_in $tile dq_wb_in [expr {15 - $tile}]] {
      if {$distance > 0 && [tied_slot $slot $distance]} {
        set_case_analysis 0 [get_pins [list "$name/$bus\[[expr {2 * $slot}]\]" "$name/$bus\[[expr {2 * $slot + 1}]\]"]]
      }
    }
  }
  for {set slot 0} {$slot < [expr {min($tile, 8)}]} {incr slot} {
    set_case_analysis 0 [get_pins "$name/vb_in\[$slot\]"]
  }
}

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK_DSP PORTS
# Equalizer, derotator and the chains through the tiles and the control's clk_dsp side.
set dsp_outside [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {eq_valid eq_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set dsp_outputs [get_ports {dr_valid dr_phase* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$dsp_outside -max 5000 $dsp_inputs
set_input_delay {*}$dsp_outside -min 0 $dsp_inputs
set_output_delay {*}$dsp_outside -max 5000 $dsp_outputs
set_output_delay {*}$dsp_outside -min 0 $dsp_outputs

# PCLK PORTS
# APB and the chain through the control's pclk side.
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[9]}]
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# ASYNCHRONOUS RESETS
# Both resets arrive with no clock; the bounds below time their assertion.
set_input_delay 0 [get_ports {rst_dsp_n presetn}]

# rst_dsp_n and presetn are asynchronous inputs that only the reset synchronizers take. Assertion must reach both
# stages within half a shift period; release is timed by the synchronizers, so hold is not checked.
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_ports rst_dsp_n]
set_false_path -hold -from [get_ports rst_dsp_n]
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CROSSINGS
# While the chains shift, the flops take their scan inputs, so the functional paths between pclk and clk_dsp carry
# nothing. They keep a bound of half the shift period, and hold is not checked.
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_dsp]
set_max_delay [expr {$period / 2}] -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks pclk]
