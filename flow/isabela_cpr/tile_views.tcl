# Liberty view of the tile at one corner, from its latest layout. Each corner is written in a session of its own,
# since several corners loaded together give every view the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLOW_CORNER)
foreach vt $::env(FLOW_VT) {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_db $::env(FLOW_INPUT)

# The tile's constraints without the drivers of its inputs, which the model would add into every arc, and without
# the case analysis of scan enable, so that the chains keep their arcs for the shift mode.
set constraints [open $::env(FLOW_SDC)]
set text [read $constraints]
close $constraints
set lines [lmap line [split $text \n] { expr {[regexp {^\s*(set_driving_cell|set_case_analysis)} $line] ? [continue] : $line} }]
set view_sdc [file rootname $::env(FLOW_OUTPUT)].sdc
set file [open $view_sdc w]
puts $file [join $lines \n]
close $file

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

report_clock_latency -clocks clk_dsp
write_timing_model -library_name cpr_tile_$corner -cell_name cpr_tile $::env(FLOW_OUTPUT)
