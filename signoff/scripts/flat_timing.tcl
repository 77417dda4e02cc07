proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

# INPUTS
# Settings are kept in one array, since the constraints are read into the same namespace and set names of their own.
foreach name {TIMING_TOP TIMING_MODE TIMING_CORNER TIMING_SDC TIMING_NETLISTS TIMING_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set flat(top) $::env(TIMING_TOP)
set flat(mode) $::env(TIMING_MODE)
set flat(corner) $::env(TIMING_CORNER)
set flat(block) [expr {[info exists ::env(TIMING_BLOCK)] ? $::env(TIMING_BLOCK) : ""}]
set flat(block_spef) [expr {$flat(block) eq "" ? "" : $::env(TIMING_BLOCK_SPEF)}]
foreach file [concat $::env(TIMING_NETLISTS) $::env(TIMING_SDC) $::env(TIMING_SPEF) $flat(block_spef)] {
  if {![file isfile $file]} {
    fail "missing $file"
  }
}
if {$flat(corner) ni {SS FF}} {
  fail "no corner $flat(corner)"
}

# Limits of the whole block at SS, from the clk_dsp pin to the flops.
set flat(insertion_limit) [expr {[info exists ::env(TIMING_INSERTION_PS)] ? $::env(TIMING_INSERTION_PS) : 595}]
set flat(skew_limit) [expr {[info exists ::env(TIMING_SKEW_PS)] ? $::env(TIMING_SKEW_PS) : 100}]

# LIBRARIES
# The kit has two views of the RVT SIMPLE cells at FF; the older is the one its other corners match.
foreach vt {RVT LVT SLVT} {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${kind}_${vt}_$flat(corner)_nldm_*.lib*]] 0]
  }
}

# DESIGN
foreach netlist $::env(TIMING_NETLISTS) {
  read_verilog $netlist
}
link_design $flat(top)
set flat(instances) {}
if {$flat(block) ne ""} {
  set flat(instances) [lsort [lmap cell [get_cells *] {
    expr {[get_property $cell ref_name] eq $flat(block) ? [get_full_name $cell] : [continue]}
  }]]
  if {![llength $flat(instances)]} {
    fail "no instance of $flat(block) in $flat(top)"
  }
}

# PARASITICS
# Drivers that the parasitics miss, as a dictionary from pin name to "none" or "part".
proc unannotated {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set drivers {}
  set kind none
  foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> part]} {
      set kind [expr {$part eq "" ? "none" : "part"}]
    } elseif {$name ne ""} {
      dict set drivers $name $kind
    }
  }
  return $drivers
}

# The port budgets of the constraints take the clock arrivals that the parasitics give, and a load that the
# constraints set is timed wrongly until the parasitics are read again, so they are read before and after.
proc read_parasitics {} {
  read_spef $::env(TIMING_SPEF)
  foreach instance $::flat(instances) {
    read_spef -path $instance $::flat(block_spef)
  }
}

# A net that enters a tile is joined to the tile's parasitics at the tile's pin, and its driver counts as annotated
# when either part is there. The drivers of the top are therefore also taken with the top's parasitics alone.
read_spef $::env(TIMING_SPEF)
set flat(top_unannotated) [dict filter [unannotated] script {name kind} {
  expr {$kind eq "none" && [lindex [split $name /] 0] ni $flat(instances)}
}]

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
read_parasitics
puts "flat_timing: $flat(top), $flat(mode) at $flat(corner),\
  [llength $flat(instances)] instances of [expr {$flat(block) eq {} ? {no block} : $flat(block)}]"

# ANNOTATION
# A driver that the parasitics miss is timed without its wire. On the good layouts every such driver has no load (the
# spare carry and sum outputs of the adders and two spare input buffers of the top), so a driver with a load must be
# annotated, and a driver on a clock network in any case.
set flat(faults) {}
set unloaded {}
set loaded {}
set clocked {}
set partial {}
dict for {name kind} [dict merge [unannotated] $flat(top_unannotated)] {
  set pin [sta::find_pin $name]
  if {$pin in {"" NULL}} {
    fail "the annotation report names $name, which is not a pin"
  }
  if {[llength [get_property $pin clocks]]} {
    lappend clocked $name
    continue
  }
  if {$kind eq "part"} {
    lappend partial $name
    continue
  }
  set connected {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    set connected [lmap object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      get_full_name $object
    }]
  }
  if {[llength [lsearch -all -inline -not -exact $connected $name]]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
puts "flat_timing: parasitics miss [llength $unloaded] drivers with no load, [llength $loaded] with loads,\
  [llength $clocked] on clocks and [llength $partial] in part"
foreach group {clocked loaded partial} message {
  "clock drivers lack parasitics"
  "drivers with loads lack parasitics"
  "drivers have parasitics that miss loads"
} {
  set names [lsort -dictionary [set $group]]
  if {[llength $names]} {
    set shown [join [lrange $names 0 2] ", "]
    lappend flat(faults) "[llength $names] $message ($shown[expr {[llength $names] > 3 ? ", ..." : ""}])"
  }
}

# SLACK
proc figure {args} {
  with_output_to_variable text [concat $args -digits 2]
  lindex $text end
}

set flat(checked) [expr {$flat(corner) eq "SS" ? {max} : {max min}}]
foreach side {max min} kind {setup hold} {
  set worst [figure report_worst_slack -$side]
  set total [figure report_tns -$side]
  puts [format "flat_timing: %-5s %-6s %s  worst slack %9.2f ps  TNS %11.2f ps" $flat(mode) $kind $flat(corner) \
    $worst $total]
  if {$side in $flat(checked) && $worst < 0} {
    lappend flat(faults) "$kind slack $worst ps in $flat(mode) at $flat(corner)"
  }
}

# BLOCK PORTS
# The worst functional paths from the equalizer's symbols and to the derotator's phases, on the checked sides.
if {$flat(mode) eq "func"} {
  foreach side $flat(checked) {
    set kind [expr {$side eq {max} ? {setup} : {hold}}]
    foreach {name direction ports} {eq_data from eq_* dr_phase to dr_*} {
      set path [find_timing_paths -path_delay $side -$direction [get_ports $ports] -group_path_count 1]
      if {![llength $path]} {
        fail "no $kind path $direction $ports in $flat(mode) at $flat(corner)"
      }
      puts [format "flat_timing: %-5s %-6s %s  %-8s worst slack %9.2f ps" $flat(mode) $kind $flat(corner) $name \
        [get_property [lindex $path 0] slack]]
    }
  }
}

# RESET TO DR_VALID
# Where dr_valid is cleared in reset (TIMING_RESET_OUTPUT), rst_dsp_n reaches it through the clear of the reset
# synchronizer, an arc that timing leaves out by default. It is turned on for this path alone, which the bound on
# rst_dsp_n holds to one period less the output delay.
if {$flat(mode) eq "func" && $flat(corner) eq "SS" && [info exists ::env(TIMING_RESET_OUTPUT)]} {
  set sta_preset_clear_arcs_enabled 1
  set path [find_timing_paths -path_delay max -from [get_ports rst_dsp_n] -to [get_ports $::env(TIMING_RESET_OUTPUT)]]
  if {![llength $path]} {
    fail "no path from rst_dsp_n to $::env(TIMING_RESET_OUTPUT)"
  }
  set slack [get_property [lindex $path 0] slack]
  puts [format "flat_timing: %-5s %-6s %s  %-8s worst slack %9.2f ps" $flat(mode) setup $flat(corner) \
    "rst_dsp_n to $::env(TIMING_RESET_OUTPUT)" $slack]
  if {$slack < 0} {
    lappend flat(faults) "rst_dsp_n to $::env(TIMING_RESET_OUTPUT) slack $slack ps"
  }
  set sta_preset_clear_arcs_enabled 0
}

# PATHS
# The worst paths of the checked sides go to a report of their own, clock paths expanded, for the run records.
if {[info exists ::env(TIMING_PATHS)]} {
  set report [open $::env(TIMING_PATHS) w]
  foreach side $flat(checked) {
    with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 2}
    if {![regexp {Startpoint: (\S+)} $text -> from] || ![regexp {Endpoint: (\S+)} $text -> to]} {
      fail "no $side path to report in $flat(mode) at $flat(corner)"
    }
    puts $report $text
    puts "flat_timing: worst [expr {$side eq {max} ? {setup} : {hold}}] path $from to $to"
  }
  close $report
}

# ENDPOINTS
# Every endpoint under zero slack, or under TIMING_ENDPOINTS_SLACK ps, on the checked sides, with the start of its
# worst path, for the run records.
if {[info exists ::env(TIMING_ENDPOINTS)]} {
  set under [expr {[info exists ::env(TIMING_ENDPOINTS_SLACK)] ? $::env(TIMING_ENDPOINTS_SLACK) : 0}]
  set report [open $::env(TIMING_ENDPOINTS) w]
  foreach side $flat(checked) {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max $under -sort_by_slack] {
      puts $report [format "%.2f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report
}

# CLOCK
# Insertion delay of clk_dsp at SS runs from the clock pin to the clock pin of every rising-edge flop, by the late
# arrivals. The skew of two flops is the late arrival at one less the early arrival at the other, less the late less
# early arrival at the last pin that their clock paths share, as timing with the pessimism removed sees it. One walk
# of the tree from the clock pin finds the worst pair. The whole-path skew, without that credit, is only shown.

# Early and late arrival of the rising clk_dsp edge, where it rises (r) or, past an inverter, falls (f).
proc clock_arrival {pin transition} {
  with_output_to_variable text [list report_arrival -digits 2 $pin]
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  set edge [expr {$transition eq "r" ? [list $rise_early $rise_late] : [list $fall_early $fall_late]}]
  expr {[string is double -strict [lindex $edge 1]] ? $edge : ""}
}

# The net of a port is reached through its terminal, since the port's own pin may have no net.
proc clock_loads {driver} {
  set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
  set loads {}
  set connected [$net connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_load]} {
      lappend loads $pin
    }
  }
  $connected finish
  return $loads
}

# The walk goes through buffers and clock gates and sums a subtree up as {late late_pin early early_pin worst}, with
# its worst pair as {skew late_pin early_pin divergence} or empty. Two latest and two earliest leaves of the branches
# give the worst pair that diverges at the driver.
proc clock_subtree {driver} {
  global flat
  set name [get_full_name $driver]
  if {[dict exists $flat(reached) $name]} {
    fail "the clock paths of clk_dsp meet again at $name"
  }
  dict set flat(reached) $name 1
  set children {}
  foreach load [clock_loads $driver] {
    set load_name [get_full_name $load]
    dict set flat(reached) $load_name 1
    if {[dict exists $flat(flops) $load_name]} {
      lassign [dict get $flat(flops) $load_name] early late
      lappend children [list $late $load_name $early $load_name {}]
      continue
    }
    foreach out [get_pins -of_objects [$load instance] -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        lappend children {*}[clock_subtree $out]
      }
    }
  }
  if {![llength $children]} {
    return {}
  }

  set best {}
  set lates {}
  set earlies {}
  set branch 0
  foreach child $children {
    lassign $child late late_pin early early_pin worst
    if {[llength $worst] && ($best eq "" || [lindex $worst 0] > [lindex $best 0])} {
      set best $worst
    }
    lappend lates [list $late $late_pin $branch]
    lappend earlies [list $early $early_pin $branch]
    incr branch
  }
  set lates [lrange [lsort -real -decreasing -index 0 $lates] 0 1]
  set earlies [lrange [lsort -real -index 0 $earlies] 0 1]
  if {[llength $children] > 1} {
    set edge [clock_arrival $driver r]
    if {$edge eq ""} {
      set edge [clock_arrival $driver f]
    }
    if {$edge eq ""} {
      fail "no clk_dsp arrival at $name"
    }
    lassign $edge early late
    foreach last $lates {
      foreach first $earlies {
        if {[lindex $last 2] == [lindex $first 2]} continue
        set skew [expr {[lindex $last 0] - [lindex $first 0] - ($late - $early)}]
        if {$best eq "" || $skew > [lindex $best 0]} {
          set best [list $skew [lindex $last 1] [lindex $first 1] $name]
        }
      }
    }
  }
  list [list {*}[lrange [lindex $lates 0] 0 1] {*}[lrange [lindex $earlies 0] 0 1] $best]
}

if {$flat(corner) eq "SS"} {
  set root [sta::get_port_pin [get_ports clk_dsp]]
  set start [clock_arrival $root r]
  if {$start eq ""} {
    fail "no arrival of clk_dsp at its pin"
  }
  set start [lindex $start 1]
  set flat(flops) {}
  set arrivals {}
  foreach pin [all_registers -rise_clock clk_dsp -edge_triggered -clock_pins] {
    set edge [clock_arrival $pin r]
    if {$edge eq ""} {
      lappend flat(faults) "no clk_dsp arrival at [get_full_name $pin]"
      continue
    }
    dict set flat(flops) [get_full_name $pin] $edge
    lappend arrivals [list [expr {[lindex $edge 1] - $start}] [get_full_name $pin]]
  }
  if {![llength $arrivals]} {
    fail "no flop on clk_dsp"
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] earliest first
  lassign [lindex $arrivals end] latest last
  set first_early [tcl::mathfunc::min {*}[lmap edge [dict values $flat(flops)] { lindex $edge 0 }]]
  set spread [expr {$latest - $earliest}]
  set spread_early [expr {$latest + $start - $first_early}]

  # Pair skew
  set flat(reached) {}
  lassign [lindex [clock_subtree $root] 0 4] skew late_pin early_pin divergence
  set missed [lmap pin [dict keys $flat(flops)] { expr {[dict exists $flat(reached) $pin] ? [continue] : $pin} }]
  if {[llength $missed]} {
    fail "[llength $missed] flops are off the clock tree of clk_dsp ([lindex $missed 0], ...)"
  }
  if {$skew eq ""} {
    fail "no pair of flops on clk_dsp"
  }

  puts [format "flat_timing: clk_dsp to %d flops: insertion %.2f to %.2f ps (limit %s), skew %.2f ps (limit %s);\
    whole-path skew %.2f ps late to late, %.2f ps late to early (no limit)" [llength $arrivals] $earliest $latest \
    $flat(insertion_limit) $skew $flat(skew_limit) $spread $spread_early]
  puts "  earliest $first"
  puts "  latest $last"
  puts "  worst pair late $late_pin, early $early_pin, divergence $divergence"
  if {$latest > $flat(insertion_limit)} {
    lappend flat(faults) [format "insertion delay %.2f ps over %s ps" $latest $flat(insertion_limit)]
  }
  if {$skew > $flat(skew_limit)} {
    lappend flat(faults) [format "skew %.2f ps over %s ps" $skew $flat(skew_limit)]
  }
}

foreach fault $flat(faults) {
  puts "  $fault"
}
if {[llength $flat(faults)]} {
  fail "[llength $flat(faults)] limits missed in $flat(mode) at $flat(corner)"
}
puts "flat_timing: PASS: $flat(mode) at $flat(corner)"
