# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(FLOW_VT) {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
foreach view [expr {[info exists ::env(FLOW_MACRO_LIBS)] ? $::env(FLOW_MACRO_LIBS) : {}}] {
  read_liberty $view
}

# DESIGN
if {[info exists ::env(FLOW_INPUT)]} {
  read_db $::env(FLOW_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(FLOW_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach abstract $::env(FLOW_MACRO_LEFS) {
    read_lef $abstract
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
}
read_sdc $::env(FLOW_SDC)

# WIRES AND CELLS
# The platform gives M8 and M9 no resistance, which stops drop analysis on the top straps.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DFFASRHQN* DHL* DLL*}
