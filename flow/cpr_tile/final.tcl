source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl
set reports $::env(FLOW_REPORTS)
set ::slvt_final 1

# FILL
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

source flow/cpr_tile/slvt.tcl

# The database and DEF are written before extraction, which drops the router's patches.
write_verilog -remove_cells [concat TAPCELL* $fillers] $::env(FLOW_OUTPUT).v
source flow/common/save.tcl

# TIMING
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/final.spef
read_spef $reports/final.spef
read_sdc $::env(FLOW_SDC)
source flow/cpr_tile/scan_enable.tcl
source flow/common/port_reference.tcl
report_clock_latency -digits 1 > $reports/final_latency.rpt
report_clock_skew -digits 1 >> $reports/final_latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/final_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/final_ends.rpt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} > $reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area
