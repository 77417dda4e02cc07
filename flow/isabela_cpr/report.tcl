# Timing of the final layout at one corner, as sign-off reads it: the tiles by their views, the top by its own
# extraction, which setup reads ahead of the constraints.
source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl
set block [ord::get_db_block]
set corner [lindex [corner_names] 0]
set reports $::env(FLOW_REPORTS)/final_$::env(FLOW_CORNERS)

# CLOCK
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
source flow/isabela_cpr/clock_report.tcl
report_top_tree $corner $::env(FLOW_CORNERS)
report_clock_latency -digits 1 > $reports.latency.rpt
report_clock_skew -digits 1 >> $reports.latency.rpt

# PATHS
report_checks -path_delay max -group_path_count 20 -format end > $reports.ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports.ends.rpt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} > $reports.paths.rpt
report_checks -path_delay min -to [get_ports {dr_valid dr_phase*}] -group_path_count 5 -format end >> $reports.ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt
puts [format "%s timing: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; dr_* hold %.1f ps" \
  $::env(FLOW_CORNERS) [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [total_negative_slack -min] [tcl::mathfunc::min {*}[lmap port [get_ports {dr_valid dr_phase*}] { get_property $port slack_min }]]]
