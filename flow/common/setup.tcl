# TOOL COMMANDS
# Procs around the place-and-route tool's own commands, which OpenROAD lacks.
source $::env(FLOW_TOOL_COMMANDS)

# LIBRARIES
# One corner is read unnamed; several become named corners, the first of them for setup.
set platform $::env(FLOW_HOME)/platforms/asap7
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  foreach vt $::env(FLOW_VT) {
    foreach kind {SEQ INVBUF SIMPLE AO OA} {
      set liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $liberty
      } else {
        read_liberty $liberty
      }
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
  read_verilog $::env(FLOW_NETLIST)
  link_design $::env(FLOW_DESIGN)
}

# Behind the clock tree, port budgets count from the mean clock arrival at the registers, which the tree's wires
# move. The stage then reads the constraints itself, once its parasitics are in.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  set ::clock_tree_built 1
} else {
  read_sdc $::env(FLOW_SDC)
}

# WIRES AND CELLS
# Layers need the tracks of the floorplan, so the first stage sets them itself. Clock wires are priced as M5,
# where the tree's upper levels run; the platform's figure is nearly three times its resistance.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_INPUT)]} {
  set_routing_layers -signal M2-M5 -clock M2-M5
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* SDFL* ICG* DFFASRHQN* DHL* DLL*}

# Hold repair may use the delay cells, which the pattern *xp* would bar. Port paths need tens of ps at FF and must
# stay short at SS, and these cells slow down less from FF to SS than a chain of small buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {[info exists ::env(FLOW_TOOL_SETTINGS)]} {
  source $::env(FLOW_TOOL_SETTINGS)
}
