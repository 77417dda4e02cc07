source /opt/signoff/sdc.tcl

# CLOCK
set period 888
create_clock -name clk_dsp -period $period [get_ports clk_dsp]
set_clock_uncertainty -setup 28 [get_clocks clk_dsp]
set_clock_uncertainty -hold 8 [get_clocks clk_dsp]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# MODE
# Scan enable is low in functional operation; the shift constraints time the chains.
set_case_analysis 0 [get_ports scan_en_in]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

# An output to the next tile drives 10 um of channel and that tile's input buffer, 4 fF with margin. The phases run
# on to the top's south edge.
set_load 4 [get_ports {eb_t0_out* eb_t1_out* wb_t0_out* wb_t1_out* dq_eb_out* dq_wb_out* vb_out* bc_out* st_out*}]
set_load 4 [get_ports {pos_out* rst_out_n scan_en_out scan_out*}]
set_load 10 [get_ports phase_data*]

# PORT BUDGETS
# Setup budgets are shares of the period less the setup uncertainty, counted from the mean clock arrival.
# Hold budgets are the launching and capturing shares of the tile-to-tile hold margin. A capturing register pads
# its input for 45 ps at FF, which costs over 100 ps at SS, so inputs get the larger setup share.
set outside [at_mean_arrival clk_dsp]
set usable [expr {$period - 28}]
set registered_output 150
set registered_input 260
set slot_launch 120
set slot_capture 215
set passing_through 60
set input_min [expr {8 - 45}]
set output_min [expr {8 - 40}]

# WINDOW TRACKS
set_input_delay {*}$outside -max [expr {$usable - $registered_input}] \
  [get_ports {eb_t0_in* eb_t1_in* wb_t0_in* wb_t1_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {eb_t0_in* eb_t1_in* wb_t0_in* wb_t1_in*}]
set_output_delay {*}$outside -max [expr {$usable - $registered_output}] [get_ports {eb_t1_out* wb_t1_out*}]
set_output_delay {*}$outside -min $output_min [get_ports {eb_t1_out* wb_t1_out*}]

# The t0 outputs are the t1 inputs passed on as buffered wire. Their delays leave 60 ps pin to pin behind the input
# delay of the t1 inputs, and ask for no more hold than a wire gives.
set_output_delay {*}$outside -max [expr {$registered_input - $passing_through}] [get_ports {eb_t0_out* wb_t0_out*}]
set_output_delay {*}$outside -min [expr {8 - $input_min}] [get_ports {eb_t0_out* wb_t0_out*}]

# SLOT BUSES
set_input_delay {*}$outside -max [expr {$usable - $slot_capture}] [get_ports {dq_eb_in* dq_wb_in* vb_in*}]
set_input_delay {*}$outside -min $input_min [get_ports {dq_eb_in* dq_wb_in* vb_in*}]
set_output_delay {*}$outside -max [expr {$usable - $slot_launch}] [get_ports {dq_eb_out* dq_wb_out* vb_out*}]
set_output_delay {*}$outside -min $output_min [get_ports {dq_eb_out* dq_wb_out* vb_out*}]

# A slot passes through up to seven tiles between its registers in one cycle, so each tile passes the buses on
# within 60 ps pin to pin. The bounds add back the port delays and the uncertainty that the timer takes off a
# port-to-port path. They also take in the late clock arrival at the input delay's reference register, from which
# the timer starts such a path and which the bound itself leaves out (with several corners loaded, the slow one's).
if {[catch {mean_clock_arrival clk_dsp} latency]} {
  set latency [mean_clock_arrival clk_dsp SS]
}
set passing [expr {($usable - $slot_capture) + ($usable - $slot_launch) + $passing_through + 28 \
  + 1.05 * $latency}]
set_max_delay $passing -from [get_ports dq_eb_in*] -to [get_ports dq_eb_out*]
set_max_delay $passing -from [get_ports dq_wb_in*] -to [get_ports dq_wb_out*]
set_max_delay $passing -from [get_ports vb_in*] -to [get_ports vb_out*]

# Passing through, the slot buses need no more hold than a wire; the registers at both ends keep their own shares.
set_min_delay [expr {$input_min - 8 + $output_min}] -from [get_ports dq_eb_in*] -to [get_ports dq_eb_out*]
set_min_delay [expr {$input_min - 8 + $output_min}] -from [get_ports dq_wb_in*] -to [get_ports dq_wb_out*]
set_min_delay [expr {$input_min - 8 + $output_min}] -from [get_ports vb_in*] -to [get_ports vb_out*]

# CHAINS
set_input_delay {*}$outside -max [expr {$usable - $registered_input}] [get_ports {bc_in* st_in* pos_in* rst_in_n}]
set_input_delay {*}$outside -min $input_min [get_ports {bc_in* st_in* pos_in* rst_in_n}]
set_output_delay {*}$outside -max [expr {$usable - $registered_output}] [get_ports {bc_out* st_out* pos_out* rst_out_n}]
set_output_delay {*}$outside -min $output_min [get_ports {bc_out* st_out* pos_out* rst_out_n}]

# SYMBOLS AND PHASES
# The symbol input delay is the top budget of 445 ps plus 30 ps for the wire from the top's pins to the tile.
set_input_delay {*}$outside -max [expr {445 + 30}] [get_ports sym_data*]
set_input_delay {*}$outside -min $input_min [get_ports sym_data*]
set_output_delay {*}$outside -max 450 [get_ports phase_data*]

# The derotator at the top is clocked up to 115 ps after the earliest tile registers, so the phases hold for 70 ps
# after the tile's mean clock arrival.
set_output_delay {*}$outside -min [expr {8 - 70}] [get_ports phase_data*]

# SCAN
set_input_delay {*}$outside -max [expr {$usable - $registered_input}] [get_ports {scan_in* scan_en_in}]
set_input_delay {*}$outside -min $input_min [get_ports {scan_in* scan_en_in}]
set_output_delay {*}$outside -max [expr {$usable - $registered_output}] [get_ports {scan_out* scan_en_out}]
set_output_delay {*}$outside -min $output_min [get_ports {scan_out* scan_en_out}]

# The chains carry data only while shifting, and the shift constraints time them. In functional operation the next
# tile never captures scan_out, so its setup is not checked here.
set_false_path -setup -to [get_ports scan_out*]
