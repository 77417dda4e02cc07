source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# The bits of a port, highest index first.
proc port_bits {name} {
  set bits {}
  foreach port [get_ports -quiet $name*] {
    set bit [get_full_name $port]
    if {$bit eq $name} {
      return [list $bit]
    }
    if {[regexp "^$name\\\[(\\d+)\\\]$" $bit -> index]} {
      lappend bits [list $index $bit]
    }
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  lmap bit [lsort -integer -decreasing -index 0 $bits] { lindex $bit 1 }
}

# EAST AND WEST
# Each row pairs a west pin with the east pin at the same height, so that a net crosses the channel between two
# tiles straight. Eastbound buses lie above the clock, westbound ones below it.
set above {
  {eb_t0_in eb_t0_out} {eb_t1_in eb_t1_out} {bc_in bc_out} {dq_eb_in dq_eb_out} {pos_in pos_out}
  {rst_in_n rst_out_n}
}
set below {
  {scan_en_in scan_en_out} {scan_in scan_out} {vb_in vb_out} {st_out st_in} {dq_wb_out dq_wb_in}
  {wb_t0_out wb_t0_in} {wb_t1_out wb_t1_in}
}
set rows {}
foreach pair [concat $above {{clk_dsp {}}} $below] {
  lassign $pair west east
  set west_bits [port_bits $west]
  set east_bits [expr {$east eq "" ? [lrepeat [llength $west_bits] {}] : [port_bits $east]}]
  if {[llength $west_bits] != [llength $east_bits]} {
    error "$west and $east differ in width"
  }
  foreach west_bit $west_bits east_bit $east_bits {
    lappend rows [list $west_bit $east_bit]
  }
}
set clock_row [lsearch -exact -index 0 $rows clk_dsp]

set m4_ys [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set clock_track 0
foreach y $m4_ys {
  if {abs($y - $middle) < abs([lindex $m4_ys $clock_track] - $middle)} {
    set clock_track [lsearch -exact $m4_ys $y]
  }
}
set top_track [expr {$clock_track + $clock_row * $side_pin_step}]
set bottom_track [expr {$top_track - ([llength $rows] - 1) * $side_pin_step}]
if {$bottom_track < 0 || $top_track >= [llength $m4_ys]} {
  error "[llength $rows] rows of east and west pins do not fit the tile's height"
}
set west_x [expr {double([$die xMin]) / $dbu}]
set east_x [expr {double([$die xMax]) / $dbu}]
set track $top_track
foreach row $rows {
  lassign $row west_bit east_bit
  set y [expr {double([lindex $m4_ys $track]) / $dbu}]
  place_pin -pin_name $west_bit -layer M4 -location [list $west_x $y] -force_to_die_boundary
  if {$east_bit ne ""} {
    place_pin -pin_name $east_bit -layer M4 -location [list $east_x $y] -force_to_die_boundary
  }
  incr track -$side_pin_step
}

# NORTH AND SOUTH
# M5 tracks over the core that keep clear of the supply straps, as the grid stage will lay them. The offset of a
# strap counts to its centre.
set m5_xs [[$block findTrackGrid [$tech findLayer M5]] getGridX]
set m5_pitch [expr {[lindex $m5_xs 1] - [lindex $m5_xs 0]}]
set strap_span [expr {round((2 * $strap_width + $strap_spacing) * $dbu)}]
set clearance [expr {round($strap_clearance * $dbu)}]
set pitch [expr {round($strap_pitch * $dbu)}]
set first_strap [expr {[$core xMin] + round(($strap_offset - $strap_width / 2) * $dbu)}]
set free_tracks {}
foreach x $m5_xs {
  set into [expr {($x - $first_strap) % $pitch}]
  if {$x < [$core xMin] || $x > [$core xMax] || $into < $strap_span + $clearance || $into > $pitch - $clearance} {
    continue
  }
  lappend free_tracks [list [expr {($x - [lindex $m5_xs 0]) / $m5_pitch}] $x]
}

# Each bus takes a band centred on its edge, at the widest step that fits.
foreach {name y} [list sym_data [$die yMax] phase_data [$die yMin]] {
  set bits [port_bits $name]
  set xs {}
  foreach step $end_pin_steps {
    set xs [lmap track $free_tracks { expr {[lindex $track 0] % $step ? [continue] : [lindex $track 1]} }]
    if {[llength $xs] >= [llength $bits]} break
  }
  if {[llength $xs] < [llength $bits]} {
    error "[llength $bits] pins of $name do not fit the tile's width"
  }
  set first [expr {([llength $xs] - [llength $bits]) / 2}]
  foreach bit $bits x [lrange $xs $first [expr {$first + [llength $bits] - 1}]] {
    place_pin -pin_name $bit -layer M5 -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -force_to_die_boundary
  }
  puts "$name: [llength $bits] pins at a step of $step M5 tracks"
}

# CHECK
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "ports without a pin: $loose"
}

source flow/common/save.tcl
