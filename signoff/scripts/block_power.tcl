proc fail {message} {
  puts "block_power: FAIL: $message"
  exit 1
}

# INPUTS
foreach name {POWER_LIBS POWER_NETLIST POWER_DESIGN POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_SCOPE POWER_CLOCK \
  POWER_PERIOD_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) \
  $::env(POWER_ACTIVITY)] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}

# DESIGN
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_spef $::env(POWER_SPEF)

# CONSTRAINTS
# Only the clocks, drivers and loads of the constraints change the power. Their port budgets ask for the clock
# arrivals of the built tree, which the parasitics give.
set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet $::env(POWER_CLOCK)]
if {$clock eq ""} {
  fail "the constraints define no clock $::env(POWER_CLOCK)"
}
set period [expr {[sta::time_sta_ui [$clock period]]}]
if {abs($period - $::env(POWER_PERIOD_PS)) > 0.5} {
  fail "$::env(POWER_CLOCK) runs at $period ps in the constraints, not $::env(POWER_PERIOD_PS) ps"
}
report_parasitic_annotation

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)

# Every connected signal pin of a leaf cell is counted, as the sign-off counts them. The timer gives the pins of an
# ungated clock tree the rate of their clock whatever was read, so those are counted apart.
set pins 0
set annotated 0
set clocked 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "saif"} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr clocked
    }
  }
}
set ports 0
set annotated_ports 0
foreach port [get_ports *] {
  if {[get_property $port direction] in {power ground}} continue
  incr ports
  if {[lindex [get_property $port activity] 2] in {saif clock}} {
    incr annotated_ports
  }
}

# POWER
report_power -digits 6
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts [format "block_power: scope %s pins %d annotated %d clocked %d ports %d annotated_ports %d internal_w %.6e\
  switching_w %.6e leakage_w %.6e total_w %.6e" $::env(POWER_SCOPE) $pins $annotated $clocked $ports \
  $annotated_ports $internal $switching $leakage $total]
