# CLOCK TREE
# Builds the clock trees held to a skew limit and, unless slew is empty, aimed at a slew on the register clock pins,
# both in ps. Other options are those of clock_tree_synthesis.
proc build_clock_tree {skew slew args} {
  lappend args -max_skew $skew
  if {$slew ne ""} {
    lappend args -max_slew $slew
  }
  clock_tree_synthesis {*}$args
}

# ROUTING
# Keeps a net's wires on one layer or a range of them (M6-M7), as far as the routers can.
proc route_net_on_layers {net layers} {
  set_net_routing -layers $layers $net
}

# Routes in detail with the named nets first, so that they take their tracks before others. Other options are
# those of detailed_route.
proc detailed_route_nets_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}

# Writes the rule violations of the routed layout to a report, routing nothing.
proc report_route_violations {report} {
  detailed_route -check_only -output_drc $report -verbose 0
}

# TIMING
# Names of the corners that the timer holds; a corner read without a name is called default.
proc corner_names {} {
  lmap scene [sta::scenes] { $scene name }
}
