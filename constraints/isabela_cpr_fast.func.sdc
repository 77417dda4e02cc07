source /opt/signoff/sdc.tcl

# CLOCKS
set dsp_period 888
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

# CLK_DSP: EQUALIZER AND DEROTATOR
set dsp_outside [at_mean_arrival clk_dsp]
set_input_delay {*}$dsp_outside -max 330 [get_ports {eq_valid eq_data*}]
set_output_delay {*}$dsp_outside -max 375 [get_ports {dr_valid dr_phase*}]

# DR_*: HOLD AT THE DEROTATOR
# The derotator's registers are clocked 595 ps after our clk_dsp pin at SS, and new phases must not reach them
# before that edge plus the hold uncertainty. Its tree is built like ours, so at the faster corners it is taken to
# shrink as ours does, to about 0.78 of its SS latency at TT and 0.65 at FF. Counted from our mean register
# arrival M, the minimum output delay is M less the derotator's latency, 0 or less at every corner. A session with
# several corners can give only one value: it takes the least strict, that of the fast corner, where this hold
# binds, and the slow corner is checked in a session of its own.
set derotator_latency {slow 595 typical 462 fast 388}
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set dr_roles [list $::env(SIGNOFF_ROLE)]
  set dr_arrivals [list [mean_clock_arrival clk_dsp]]
} else {
  set dr_corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
  set dr_roles {}
  set dr_arrivals {}
  foreach corner $dr_corners {
    lappend dr_roles [dict get {SS slow TT typical FF fast} $corner]
    lappend dr_arrivals [expr {[llength $dr_corners] > 1 ? [mean_clock_arrival clk_dsp $corner] : [mean_clock_arrival clk_dsp]}]
  }
}
set dr_hold [lmap arrival $dr_arrivals role $dr_roles { expr {$arrival - [dict get $derotator_latency $role]} }]
set_output_delay {*}$dsp_outside -min [tcl::mathfunc::max {*}$dr_hold] [get_ports {dr_valid dr_phase*}]

# EQ_*: HOLD FROM THE EQUALIZER
# The equalizer's registers are balanced to the same latencies, and new symbols leave them no earlier than their
# clock edge. Counted from our mean register arrival, the minimum input delay is the equalizer's latency less that
# arrival. The port limit caps it at 0, which is the stricter value while our registers are clocked before the
# equalizer's, so the equalizer's clock binds only where ours is later.
set eq_hold {}
foreach arrival $dr_arrivals role $dr_roles {
  lappend eq_hold [expr {min(0, [dict get $derotator_latency $role] - $arrival)}]
}
set_input_delay {*}$dsp_outside -min [tcl::mathfunc::max {*}$eq_hold] [get_ports {eq_valid eq_data*}]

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
# The synchronizer's clear also takes dr_valid low at once, so that the derotator takes no frame from a side in reset.
# The same bound holds that path to one period less dr_valid's output delay. Timing sees it only with the clear arcs
# turned on, which the own flat timing does.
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
