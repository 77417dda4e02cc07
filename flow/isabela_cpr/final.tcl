source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl
set reports $::env(FLOW_REPORTS)

# FILL
# The placement blockages have served. Every row is filled, the channels' too, so that the n-well of each cell there
# reaches the row's tap.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fillers
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
write_verilog -remove_cells [concat TAPCELL* $fillers] $::env(FLOW_OUTPUT).v
source flow/common/save.tcl

# CHECKS
report_route_violations $reports/final_drc.rpt
set file [open $reports/final_drc.rpt]
puts "Router violations: [regexp -all {violation type} [read $file]]"
close $file

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).spef
