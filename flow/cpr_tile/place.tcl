source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
source flow/cpr_tile/scan_enable.tcl
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

source flow/cpr_tile/slvt.tcl

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_tns
report_wns
report_worst_slack -max
report_design_area

source flow/cpr_tile/chains.tcl

write_verilog -remove_cells {TAPCELL*} $::env(FLOW_OUTPUT).v
source flow/common/save.tcl
