# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(FLOW_VT) {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}

# DESIGN
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
}
read_sdc $::env(FLOW_SDC)

# WIRES AND CELLS
# Layers need the tracks of the floorplan, so the first stage sets them itself.
source $platform/setRC.tcl
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal M2-M5 -clock M2-M5
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DFFASRHQN* DHL* DLL*}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
