# TOOL COMMANDS
# Procs around the place-and-route tool's own commands, which OpenROAD lacks.
source $::env(FLOW_TOOL_COMMANDS)

# LIBRARIES
# One corner is read unnamed; several become named corners, the first of them for setup. The tile is timed by its
# view of the same corner.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libraries {}
  foreach vt $::env(FLOW_VT) {
    foreach kind {SEQ INVBUF SIMPLE AO OA} {
      lappend libraries [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
    }
  }
  if {[info exists ::env(FLOW_TILE_VIEWS)]} {
    lappend libraries $::env(FLOW_TILE_VIEWS)/cpr_tile_$corner.lib
  }
  foreach liberty $libraries {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $liberty
    } else {
      read_liberty $liberty
    }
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
  foreach abstract $::env(FLOW_MACRO_LEFS) {
    read_lef $abstract
  }
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
}

# NETS
if {[info exists ::env(FLOW_INPUT)]} {
  source flow/isabela_cpr/settings.tcl
  source flow/isabela_cpr/nets.tcl
}

# WIRES
# The platform gives M8 and M9 no resistance, which stops drop analysis on the top straps. Clock wires are priced
# as M6, where the trunk runs.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M6

# CONSTRAINTS
# Behind the clock tree, port budgets count from the mean arrival at the registers, which needs the wires' load:
# extracted where the layout is final, else estimated.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  set ::clock_tree_built 1
  if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
  } else {
    estimate_parasitics -placement
  }
}
read_sdc $::env(FLOW_SDC)

# The loads that the constraints set on the outputs are timed only once the parasitics are read again.
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
}

# CELLS
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# Weak cells stay out, but for the hold buffers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DFFASRHQN* DHL* DLL*}
unset_dont_use {HB*_ASAP7*}
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
