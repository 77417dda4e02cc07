source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl
set reports $::env(FLOW_REPORTS)

estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
source flow/cpr_tile/scan_enable.tcl
source flow/common/port_reference.tcl

# GLOBAL ROUTE
# M1 holds the cells' pins and the rails; signals and the clock run on M2 to M5. An overflow stops the stage.
set_global_routing_layer_adjustment M2-M5 $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR
estimate_parasitics -global_routing
source flow/common/port_reference.tcl
repair_design
repair_timing -setup -setup_margin $setup_margin
set slow_buffers [get_lib_cells {*/BUF*_L */HB*_L}]
set_dont_use $slow_buffers
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
source flow/cpr_tile/internal_hold.tcl
unset_dont_use $slow_buffers
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt

source flow/cpr_tile/slvt.tcl

estimate_parasitics -global_routing
source flow/common/port_reference.tcl
report_checks -path_delay max -group_path_count 20 -format end > $reports/groute_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/groute_ends.rpt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -verbose 1

# TIMING ON EXTRACTED WIRES
# The global routes foretell hold at FF to within 10 to 20 ps only, so the last hold misses are repaired on the
# extracted layout and their nets routed again. Setup is repaired there first: earlier stages padded hold on
# estimated wires, and on port inputs that padding now and then costs the few ps that their budgets lack.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/route.spef
read_spef $reports/route.spef
source flow/common/port_reference.tcl
global_route -start_incremental
repair_timing -setup -setup_margin $extracted_setup_margin
set_dont_use $slow_buffers
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
source flow/cpr_tile/internal_hold.tcl
unset_dont_use $slow_buffers
source flow/cpr_tile/hold_trim.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M5 -output_drc $reports/route_drc.rpt -verbose 1
set report [open $reports/route_drc.rpt]
puts "Router violations: [regexp -all -line {^\s*violation type} [read $report]]"
close $report
source flow/cpr_tile/vt_recovery.tcl
source flow/cpr_tile/slvt.tcl

source flow/common/save.tcl
