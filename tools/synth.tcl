set top $::env(SYNTH_TOP)
set out_dir [file dirname $::env(SYNTH_NETLIST)]
set_thread_count $::env(THREADS)

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt $::env(SYNTH_VT) {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
foreach view [expr {[info exists ::env(SYNTH_MACRO_LIBS)] ? $::env(SYNTH_MACRO_LIBS) : {}}] {
  read_liberty $view
}
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}

# CELL CHOICE
# DFFHQx4 has no scan twin, so flops must map to DFFHQN for the swap to SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDF* ICG* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so port paths take no clock tree latency.
set_propagated_clock [all_clocks]

# Clock gates and synchronizer stages are instantiated cells that stay as written.
set kept [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ DFFASRHQN*"]
if {[llength $kept]} {
  set_dont_touch $kept
}

# SYNTHESIS
synthesize -stages $::env(SYNTH_STAGES)
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_design_area > $out_dir/synth_area.rpt
report_checks -path_count 20 > $out_dir/synth_checks.rpt
write_netlist $::env(SYNTH_NETLIST)
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
