# HOLD TRIM
# Hold cells padded on estimated wires can hold far more than the margin once the wires are extracted, while the
# setup of the same input or output falls short: the slot buses' capture registers carry up to four delay cells.
# Where the release asks for it, each endpoint that misses the setup target takes smaller delay cells in front of
# it, nearest first, the smallest that keeps its hold at FF within the margin, until its setup meets the target.
proc endpoint_slack {pin side} {
  set path [find_timing_paths -path_delay $side -to $pin -group_path_count 1]
  if {![llength $path]} {
    return inf
  }
  get_property [lindex $path 0] slack
}

# Where trim_port_buffers is set, an output port's own buffer is stepped over, so that the hold cells in front of it
# count as the port's.
proc hold_cells_before {pin} {
  set cells {}
  set load $pin
  set port_buffer $::trim_port_buffers
  while 1 {
    set net [get_nets -of_objects $load]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1 || [llength $loads] != 1} break
    set inst [get_cells -of_objects $driver]
    if {$port_buffer && [string match output* [get_full_name $inst]]} {
      set port_buffer 0
      set load [get_pins -of_objects $inst -filter "direction == input"]
      continue
    }
    set port_buffer 0
    if {![string match hold* [get_full_name $inst]]} break
    lappend cells $inst
    set load [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $cells
}

if {$trim_setup_target > 0} {
  set trim_cells {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -slack_max $trim_setup_target -group_path_count 100000 \
    -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[llength [hold_cells_before $pin]]} {
      lappend endpoints $pin
    }
  }
  set smaller 0
  foreach pin $endpoints {
    foreach inst [hold_cells_before $pin] {
      if {[endpoint_slack $pin max] >= $trim_setup_target || [endpoint_slack $pin min] <= $hold_margin} break
      set master [get_property $inst ref_name]
      regexp {_ASAP7_75t_\w+$} $master flavour
      foreach cell $trim_cells {
        set candidate $cell$flavour
        if {$candidate eq $master} break
        replace_cell $inst [get_lib_cells */$candidate]
        if {[endpoint_slack $pin min] >= $hold_margin} {
          incr smaller
          break
        }
        replace_cell $inst [get_lib_cells */$master]
      }
    }
  }
  puts "Hold trim: [llength $endpoints] endpoints below $trim_setup_target ps with hold cells, $smaller hold cells\
    made smaller"
}

# Where trim_port_buffers is set, an output that still misses the setup target loses hold cells that are already the
# smallest, nearest first, as long as its hold at FF keeps the margin without them. The last detailed route and the
# threshold recovery still move an output's setup by about 1 ps, so the target is the trim's, not 0.
proc min_path_delay {pin inst} {
  set path [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1] 0]
  set name [get_full_name $inst]
  set input ""
  set output ""
  foreach point [get_property $path points] {
    set point_pin [get_full_name [get_property $point pin]]
    if {$point_pin eq "$name/A"} {
      set input [get_property $point arrival]
    } elseif {$point_pin eq "$name/Y"} {
      set output [get_property $point arrival]
    }
  }
  if {$input eq "" || $output eq ""} {
    return inf
  }
  expr {$output - $input}
}

if {$trim_port_buffers} {
  set removed 0
  foreach path [find_timing_paths -path_delay max -slack_max $trim_setup_target -group_path_count 1000 \
    -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] >= 0} continue
    foreach inst [hold_cells_before $pin] {
      if {[endpoint_slack $pin max] >= $trim_setup_target} break
      if {[endpoint_slack $pin min] - [min_path_delay $pin $inst] < $hold_margin} continue
      remove_buffers [list $inst]
      incr removed
    }
  }
  puts "Hold trim: $removed hold cells taken off outputs below $trim_setup_target ps"
}
