# TOP TREE FIGURES
# Arrivals of the rising clk_dsp edge, derates included: at the tile clock pins, at the tiles' registers by the
# shortest and longest way of their views at the pins' slew, and at the control's registers.
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk_dsp arrival at $pin"
  }
  list $early $late
}

proc tile_tree_path {corner kind} {
  if {$corner eq "default"} {
    set corner $::env(FLOW_CORNERS)
  }
  set file [open $::env(FLOW_TILE_VIEWS)/cpr_tile_$corner.lib]
  set text [read $file]
  close $file
  set pattern "timing_type : ${kind}_clock_tree_path;\[^\"\]*values\\(\"(\[^\"\]*)\""
  if {![regexp $pattern $text -> row]} {
    error "the tile's $corner view has no ${kind}_clock_tree_path"
  }
  lindex [split $row ,] $::tile_slew_index
}

proc tile_mean {corner} {
  set sum 0
  foreach tile $::tiles {
    set sum [expr {$sum + [tcl::mathop::+ {*}[clock_arrival [$tile getName]/clk_dsp $corner]] / 2}]
  }
  expr {$sum / [llength $::tiles] + ([tile_tree_path $corner min] + [tile_tree_path $corner max]) / 2}
}

proc latest_register {corner} {
  set latest [expr {[tcl::mathfunc::max {*}[lmap tile $::tiles {
    lindex [clock_arrival [$tile getName]/clk_dsp $corner] 1
  }]] + [tile_tree_path $corner max]}]
  foreach pin [all_registers -rise_clock clk_dsp -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    set latest [expr {max($latest, [lindex [clock_arrival [get_full_name $pin] $corner] 1])}]
  }
  return $latest
}

proc report_top_tree {corner {label ""}} {
  set pins [lmap tile $::tiles { clock_arrival [$tile getName]/clk_dsp $corner }]
  set pin_early [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
  set pin_late [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]]
  set pin_spread [expr {[tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 1 }]] \
    - [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 1 }]]}]
  set early [expr {$pin_early + [tile_tree_path $corner min]}]
  set late [expr {$pin_late + [tile_tree_path $corner max]}]
  set control_early inf
  set control_late 0
  foreach pin [all_registers -rise_clock clk_dsp -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
    lassign [clock_arrival [get_full_name $pin] $corner] pin_min pin_max
    set control_early [expr {min($control_early, $pin_min)}]
    set control_late [expr {max($control_late, $pin_max)}]
  }
  puts [format "%s tree: tile pins %.1f to %.1f ps, spread %.1f ps; tile registers %.1f to %.1f ps, control registers\
    %.1f to %.1f ps; insertion %.1f ps, skew %.1f ps; means: tiles %.1f, control %.1f ps" \
    [expr {$label eq "" ? $corner : $label}] $pin_early \
    $pin_late $pin_spread $early $late $control_early $control_late [expr {max($late, $control_late)}] \
    [expr {max($late, $control_late) - min($early, $control_early)}] [tile_mean $corner] \
    [mean_clock_arrival clk_dsp $corner]]
}
