source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl
set reports $::env(FLOW_REPORTS)

# GLOBAL ROUTE
# Signals and the clock run on M2 to M7; M8 and M9 carry the supplies. An overflow stops the stage.
set_global_routing_layer_adjustment M2-M7 $route_adjustment
global_route -congestion_report_file $reports/congestion.rpt

# REPAIR
# As behind the tree, scan enable is free and the tiles' own hold ends are left out.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
leave_tile_hold_out
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
repair_output_hold $output_hold_cell $output_hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format end > $reports/groute_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/groute_ends.rpt
foreach corner $corners {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [worst_slack -min -scene $corner]]
}

# DETAILED ROUTE
# The nets between neighbouring tiles go first, straight across their channels.
detailed_route_nets_first [lmap net $neighbour_nets { $net getName }] -bottom_routing_layer M2 \
  -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1

# OUTPUT HOLD ON THE ROUTE
# The estimates put the hold of dr_* at the fast corner up to some 20 ps off, so it is checked again on the
# extracted wires. An output that misses gets its cells as an ECO: all other cells stay where they stand, and only
# the output's own nets are routed again. The constraints are read again behind the extraction, which moves the
# mean clock arrival that they count from.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
read_spef $::env(FLOW_OUTPUT).spef
read_sdc $::env(FLOW_SDC)
read_spef $::env(FLOW_OUTPUT).spef
file delete $::env(FLOW_OUTPUT).spef
set block [ord::get_db_block]
set locked [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]} }]
foreach inst $locked {
  $inst setPlacementStatus LOCKED
}
global_route -start_incremental
set changed [repair_output_hold $output_hold_cell $output_hold_margin]
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $changed]} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/route_drc.rpt -verbose 1
}

source flow/common/save.tcl
