source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

proc tile {slot} {
  set inst [$::block findInst [format u_tile_%02d $slot]]
  if {$inst eq "NULL"} {
    error "no tile in slot $slot"
  }
  return $inst
}

# The track of a layer nearest to a coordinate, across the layer's direction.
proc nearest_track {layer position} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set tracks [expr {[[$::tech findLayer $layer] getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  return $best
}

# SYMBOLS AND PHASES
# Each eq_data bit enters straight above the sym_data pin that it feeds, and each dr_phase bit leaves straight below
# the phase_data pin that drives it. The port that a tile pin reaches must be the bit of the logical tile L(p).
set placed 0
for {set slot 0} {$slot < 16} {incr slot} {
  set logical [expr {$slot % 2 ? 15 - ($slot - 1) / 2 : $slot / 2}]
  foreach {tile_pin port width y} [list sym_data eq_data 256 [$die yMax] phase_data dr_phase 24 [$die yMin]] {
    for {set bit 0} {$bit < $width} {incr bit} {
      set iterm [[tile $slot] findITerm "$tile_pin\[$bit\]"]
      set expected "$port\[[expr {$width * $logical + $bit}]\]"
      set bterms [expr {[$iterm getNet] eq "NULL" ? {} : [[$iterm getNet] getBTerms]}]
      if {[llength $bterms] != 1 || [[lindex $bterms 0] getName] ne $expected} {
        error "[[tile $slot] getName]/$tile_pin\[$bit\] does not reach $expected alone"
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      place_pin -pin_name $expected -layer $pin_layer_ns -location [list [um $x] [um $y]] -force_to_die_boundary
      incr placed
    }
  }
}
puts "Symbols and phases: $placed pins over their tiles"

# CONTROL
set control_x [nearest_track $pin_layer_ns [expr {([$die xMin] + [[[tile 0] getBBox] xMin]) / 2}]]
place_pin -pin_name eq_valid -layer $pin_layer_ns -location [list [um $control_x] [um [$die yMax]]] -force_to_die_boundary
place_pin -pin_name dr_valid -layer $pin_layer_ns -location [list [um $control_x] [um [$die yMin]]] -force_to_die_boundary

# The clock enters in the middle of the row, over the channel between slots 7 and 8.
set clock_x [nearest_track $clock_pin_layer [expr {([[[tile 7] getBBox] xMax] + [[[tile 8] getBBox] xMin]) / 2}]]
place_pin -pin_name clk_dsp -layer $clock_pin_layer -location [list [um $clock_x] [um [$die yMax]]] -force_to_die_boundary

# WEST
# APB, resets, scan enable and the scan chains, in one band centred on the west edge.
set west_ports {
  scan_out[9] scan_out[8] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2]
  scan_in[1] scan_in[0] scan_en rst_dsp_n presetn pclk apb_psel apb_penable apb_pwrite apb_pready apb_pslverr
}
foreach {bus width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32} {
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend west_ports "$bus\[$bit\]"
  }
}
set m4_grid [$block findTrackGrid [$tech findLayer $pin_layer_ew]]
set ys [$m4_grid getGridY]
set middle [lsearch -exact $ys [nearest_track $pin_layer_ew [expr {([$die yMin] + [$die yMax]) / 2}]]]
set track [expr {$middle + ([llength $west_ports] - 1) * $side_pin_step / 2}]
foreach port $west_ports {
  place_pin -pin_name $port -layer $pin_layer_ew -location [list [um [$die xMin]] [um [lindex $ys $track]]] \
    -force_to_die_boundary
  incr track -$side_pin_step
}

# EAST
# The tile chains leave at the height of slot 15's scan outputs.
for {set bit 0} {$bit < 8} {incr bit} {
  set box [[[tile 15] findITerm "scan_out\[$bit\]"] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  place_pin -pin_name "scan_out\[$bit\]" -layer $pin_layer_ew -location [list [um [$die xMax]] [um $y]] \
    -force_to_die_boundary
}

# CHECK
set loose [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $loose]} {
  error "ports without a pin: $loose"
}

source flow/common/save.tcl
