source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
# Scan enable is held low by the functional constraints, which would leave it without a port buffer and its net
# without a tree to the scan flops. It is set free here, with its paths untimed; the shift constraints time them.
unset_case_analysis [get_ports scan_en_in]
set_false_path -from [get_ports scan_en_in]
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# THRESHOLD VOLTAGES
# Repair swaps late cells to SLVT, which may make up at most 32% of the cells.
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
puts [format "SLVT: %d of %d cells (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]
if {$fast > 0.32 * $cells} {
  error "over 32% of the cells are SLVT"
}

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
