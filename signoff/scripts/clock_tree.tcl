# Usage: LAYOUT_DEF=layout.def LAYOUT_LEFS="tech.lef cells.lef tile.lef" LAYOUT_LIBS="cells_SS.lib ..."
#   TILE_LIB=cpr_tile_SS.lib openroad -no_init -exit clock_tree.tcl
# Times clk_dsp on the layout at the slow corner, with its own extraction and 5% derates, and holds the top tree to
# the physical plan: from the clk_dsp pin to every tile clock pin at most 300 ps, those pins within 30 ps of each
# other, and to every register of the block, the tiles' own by their view's clock tree paths, at most 595 ps, with
# no pair of registers skewed by more than 100 ps.

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

set limits {pin 300 spread 30 insertion 595 skew 100}
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

if {[catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach liberty [concat $::env(LAYOUT_LIBS) $::env(TILE_LIB)] {
    read_liberty $liberty
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  fail "cannot read the layout: $message"
}

# PARASITICS
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} message]} {
  fail "cannot extract the layout: $message"
}

# CLOCK
# The skew of two registers is the late arrival at one less the early arrival at the other, less the late less early
# arrival at the last pin that their clock paths share, as timing with the pessimism removed sees it. A tile's
# registers take its clock pin's arrivals plus the view's clock tree paths and diverge at that pin.
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_dsp]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_propagated_clock [all_clocks]

proc arrival {pin} {
  sta::with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+)} $text -> early late] || $late eq "---"} {
    fail "no rising clk_dsp edge reaches $pin"
  }
  list $early $late
}

# A buffer of the tree may invert, so a driver takes whichever transition the rising edge of clk_dsp gives there.
proc edge_arrival {pin} {
  sta::with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]
    || ($rise_late eq "---") == ($fall_late eq "---")} {
    fail "no single clk_dsp edge reaches $pin"
  }
  expr {$rise_late eq "---" ? [list $fall_early $fall_late] : [list $rise_early $rise_late]}
}

# The tile's view gives its shortest and longest clock tree path; the values at the slews of 10 and 40 ps bound
# those of a leaf buffer's edge.
proc tree_path {kind} {
  set file [open $::env(TILE_LIB)]
  set text [read $file]
  close $file
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
    fail "the tile's view has no ${kind}_clock_tree_path"
  }
  set values [split $row ,]
  expr {$kind eq "min" ? [lindex $values 2] : [lindex $values 4]}
}

# TILES
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
if {![llength $tiles]} {
  fail "no tile in the layout"
}
set pins {}
foreach tile $tiles {
  dict set pins $tile [arrival $tile/clk_dsp]
}
set lates [lmap {tile times} $pins { lindex $times 1 }]
set pin_latest [tcl::mathfunc::max {*}$lates]
set spread [expr {$pin_latest - [tcl::mathfunc::min {*}$lates]}]
set min_path [tree_path min]
set max_path [tree_path max]
set earliest [expr {[tcl::mathfunc::min {*}[lmap {tile times} $pins { lindex $times 0 }]] + $min_path}]
set latest [expr {$pin_latest + $max_path}]

# CONTROL
set flops {}
foreach pin [all_registers -rise_clock clk_dsp -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  lassign [arrival [get_full_name $pin]] early late
  dict set flops [get_full_name $pin] [list $early $late]
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
}

# PAIR SKEW
# The net of a port is reached through its terminal, since a port of the layout has no net of its own.
proc clock_loads {driver} {
  set loads {}
  set net [expr {[$driver is_top_level_port] ? [[$driver term] net] : [$driver net]}]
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

# One walk from the clk_dsp pin through buffers and clock gates sums a subtree up as {late late_pin early early_pin
# worst}, with its worst pair as {skew late_pin early_pin divergence} or empty. A tile is one leaf with a worst pair
# of its own.
proc subtree {driver} {
  global pins flops min_path max_path reached
  set name [get_full_name $driver]
  if {[info exists reached($name)]} {
    fail "the clock paths of clk_dsp meet again at $name"
  }
  set reached($name) 1
  set children {}
  foreach load [clock_loads $driver] {
    set load_name [get_full_name $load]
    set tile [lindex [split $load_name /] 0]
    if {[dict exists $pins $tile] && $load_name eq "$tile/clk_dsp"} {
      lassign [dict get $pins $tile] early late
      lappend children [list [expr {$late + $max_path}] "$load_name (max tree path)" [expr {$early + $min_path}] \
        "$load_name (min tree path)" [list [expr {$max_path - $min_path}] "$load_name (max tree path)" \
        "$load_name (min tree path)" $load_name]]
    } elseif {[dict exists $flops $load_name]} {
      lassign [dict get $flops $load_name] early late
      lappend children [list $late $load_name $early $load_name {}]
    } else {
      foreach out [get_pins -of_objects [$load instance] -filter "direction == output"] {
        if {[sta::is_clock $out]} {
          lappend children {*}[subtree $out]
        }
      }
    }
    set reached($load_name) 1
  }
  if {![llength $children]} {
    return {}
  }

  # Two latest and two earliest leaves of the branches give the worst pair that diverges here.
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
    lassign [edge_arrival $driver] early late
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

set tree [lindex [subtree [sta::get_port_pin [get_ports clk_dsp]]] 0]
set missed [lmap leaf [concat [dict keys $flops] [lmap tile $tiles { string cat $tile/clk_dsp }]] {
  expr {[info exists reached($leaf)] ? [continue] : $leaf}
}]
if {[llength $missed]} {
  fail "[llength $missed] clock pins are off the tree of clk_dsp ([lindex $missed 0], ...)"
}
lassign [lindex $tree 4] skew late_pin early_pin divergence
if {$skew eq ""} {
  fail "no pair of registers on clk_dsp"
}

# REPORT
set figures [dict create pin $pin_latest spread $spread insertion $latest skew $skew]
puts [format "clock_tree: %d tiles, %d registers of the block; tile pins by %.1f ps, spread %.1f ps; insertion %.1f ps,\
  skew %.1f ps; whole-path skew %.1f ps (no limit)" [llength $tiles] [dict size $flops] $pin_latest $spread $latest \
  $skew [expr {$latest - $earliest}]]
puts "clock_tree: worst pair late $late_pin, early $early_pin, divergence $divergence"
set faults {}
dict for {name value} $figures {
  if {$value > [dict get $limits $name]} {
    lappend faults [format "%s %.1f ps over %s ps" $name $value [dict get $limits $name]]
  }
}
if {[llength $faults]} {
  fail [join $faults ", "]
}
puts "clock_tree: PASS"
