source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl
set reports $::env(FLOW_REPORTS)

# CLOCK TREE
estimate_parasitics -placement
build_clock_tree $clock_max_skew $clock_max_slew -buf_list $clock_buffers -root_buf $clock_root_buffer
report_clock_latency -digits 1

# PORT BUDGETS
# The budgets follow the tree from here on.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
source flow/cpr_tile/scan_enable.tcl
source flow/common/port_reference.tcl

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
source flow/cpr_tile/feedthroughs.tcl

# Hold comes first where the two conflict: registers that capture inputs need 45 ps at FF, which takes most of
# their setup budgets at SS. SLVT cells pad them, because they slow down least from FF to SS.
set slow_buffers [get_lib_cells {*/BUF*_L */HB*_L}]
set_dont_use $slow_buffers
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
source flow/cpr_tile/internal_hold.tcl
unset_dont_use $slow_buffers
detailed_placement
check_placement -verbose

source flow/cpr_tile/slvt.tcl

# REPORTS
estimate_parasitics -placement
source flow/common/port_reference.tcl
report_clock_latency -digits 1 > $reports/cts_latency.rpt
report_clock_skew -digits 1 >> $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/cts_ends.rpt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
foreach corner $corners {
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area

source flow/common/save.tcl
