source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

# POWER AT THE WORKLOAD
# The estimate of a placed or clocked stage at TT, with the activity of the tile bench's power run on the placed
# netlist. Cells that later stages add get the default activity.
estimate_parasitics -placement
if {[info exists ::env(FLOW_TREE_BUILT)]} {
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

# The simulated activity of each net goes on all its pins, and on its port where it has one.
proc set_net_activity {name density duty} {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
  }
  set port [get_ports -quiet $name]
  if {$port ne "" && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}
set_cmd_units -time ns
source $::env(FLOW_ACTIVITY)
report_power -digits 4
