source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl

set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc lcm {a b} {
  set x $a
  set y $b
  while {$y} { lassign [list $y [expr {$x % $y}]] x y }
  expr {$a / $x * $b}
}
proc round_up {value step} { expr {int(ceil(double($value) / $step - 1e-9)) * $step} }
proc round_down {value step} { expr {int(floor(double($value) / $step + 1e-9)) * $step} }

# TILES
# The tiles are found by their cell, and each takes the slot that its name gives.
set tiles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {^u_tile_(\d\d)$} [$inst getName] -> slot]} {
    error "block [$inst getName] is no tile"
  }
  lappend tiles [list [scan $slot %d] $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[lmap tile $tiles { lindex $tile 0 }] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  error "expected u_tile_00 to u_tile_15, found [lmap tile $tiles { [lindex $tile 1] getName }]"
}
set tile_master [[lindex $tiles 0 1] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]

# GRID STEPS
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set x_step [lcm $site_width [[$tech findLayer $pin_layer_ns] getPitch]]
set y_step [lcm $row_height [[$tech findLayer $pin_layer_ew] getPitch]]
if {$tile_width % $site_width || $tile_height % $row_height} {
  error "the tile ([um $tile_width] x [um $tile_height] um) is not a whole number of sites and rows"
}

# OUTLINE
# Slot p has its channel on its west side, where its clock pin is. The pitch is the tile width and a channel of at
# most channel_width on the x step, the control ends where the channel of slot 0 begins, and the tie rows lie one
# channel east of slot 15.
set margin_x [round_up [expr {$core_margin * $dbu}] $x_step]
set margin_y [round_up [expr {$core_margin * $dbu}] $y_step]
set pitch [round_down [expr {$tile_width + $channel_width * $dbu}] $x_step]
set channel [expr {$pitch - $tile_width}]
set first_x [round_up [expr {$control_width * $dbu + $channel}] $x_step]
set tile_y [expr {$margin_y + [round_up [expr {$tile_clearance * $dbu}] $y_step]}]
set control_east [expr {$first_x - $channel}]
set last_east [expr {$first_x + 15 * $pitch + $tile_width}]
set tie_x [expr {$last_east + $channel}]
set tie_east [expr {$tie_x + [round_up [expr {$tie_width * $dbu}] $site_width]}]
set die_width [expr {$tie_east + $margin_x}]
set die_height [expr {2 * $tile_y + $tile_height}]
puts [format "Outline: die %.3f x %.3f um, tile %.3f x %.3f um, pitch %.3f um, channel %.3f um, control %.3f um, tie rows %.3f um" \
  [um $die_width] [um $die_height] [um $tile_width] [um $tile_height] [um $pitch] [um $channel] \
  [um [expr {$control_east - $margin_x}]] [um [expr {$tie_east - $tie_x}]]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin_x] [um $margin_y] [um [expr {$die_width - $margin_x}]] [um [expr {$die_height - $margin_y}]]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# MACROS
foreach tile $tiles {
  lassign $tile slot inst
  set x [expr {$first_x + $slot * $pitch}]
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $tile_y]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows are kept in the control, in each channel beside the tiles, in the tie rows, and in a band above and one below
# each tile for the port buffers of its symbols and phases and the phases' hold cells. The channel east of slot 15
# gets none. Channel rows stop short of the tiles, and the bands one row above and below them, since their rails
# would otherwise touch the tiles' obstructions.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [lindex [$row getOrigin] 1] [$row getOrient]]
  odb::dbRow_destroy $row
}
set gap [round_up [expr {$tile_row_gap * $dbu}] $site_width]
set segments [list [list control $margin_x $control_east 1]]
for {set slot 0} {$slot < 16} {incr slot} {
  set west [expr {$first_x + $slot * $pitch - $channel + $gap}]
  lappend segments [list [format channel_%02d $slot] $west [expr {$west + $channel - 2 * $gap}] 0]
}
lappend segments [list ties $tie_x $tie_east 1]
for {set slot 0} {$slot < 16} {incr slot} {
  set west [expr {$first_x + $slot * $pitch}]
  foreach band {south north} {
    lappend segments [list [format ${band}_%02d $slot] $west [expr {$west + $tile_width}] 1]
  }
}
set count 0
foreach row $rows {
  lassign $row y orient
  incr count
  foreach segment $segments {
    lassign $segment name west east full
    if {!$full && ($y < $tile_y || $y + $row_height > $tile_y + $tile_height)} continue
    if {[string match south_* $name] && $y + 2 * $row_height > $tile_y} continue
    if {[string match north_* $name] && $y < $tile_y + $tile_height + $row_height} continue
    odb::dbRow_create $block ROW_${name}_$count $site $west $y $orient HORIZONTAL \
      [expr {($east - $west) / $site_width}] $site_width
  }
}

# TAPS
# The rows beside the tiles are too short for tapcell, so every row gets its own taps, the first in the middle of
# short rows and then at tap_distance.
set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_step [round_down [expr {$tap_distance * $dbu}] $site_width]
proc tap_offset {length} {
  set count [expr {int(ceil(double($length) / $::tap_step))}]
  round_down [expr {($length - ($count - 1) * $::tap_step - [$::tap getWidth]) / 2}] $::site_width
}
set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set length [expr {[$box xMax] - [$box xMin]}]
  set first [tap_offset $length]
  for {set x [expr {[$box xMin] + $first}]} {$x + [$tap getWidth] <= [$box xMax]} {incr x $tap_step} {
    set inst [odb::dbInst_create $block $tap TAP_[$row getName]_$taps]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
    incr taps
  }
}
puts "Rows: [llength [$block getRows]], taps: $taps"

# BLOCKAGES
# Channels take no placed cells. The blockages leave out the column of taps in the middle of each channel; clock
# buffers are put into the channels by hand.
set column [expr {$gap + [tap_offset [expr {$channel - 2 * $gap}]]}]
for {set slot 0} {$slot < 16} {incr slot} {
  set west [expr {$first_x + $slot * $pitch - $channel}]
  set tap_west [expr {$west + $column}]
  foreach {left right} [list $west $tap_west [expr {$tap_west + [$tap getWidth]}] [expr {$west + $channel}]] {
    create_blockage -region [list [um $left] [um $tile_y] [um $right] [um [expr {$tile_y + $tile_height}]]]
  }
}

# The bands above and below the tiles are kept free of the control's cells, between their columns of taps.
# Placement lifts those above the tiles for the symbols' port buffers, the clock stage those below for the phases'.
set core_top [expr {$die_height - $margin_y}]
for {set slot 0} {$slot < 16} {incr slot} {
  set west [expr {$first_x + $slot * $pitch}]
  foreach band {south north} bottom [list $margin_y [expr {$tile_y + $tile_height}]] \
    top [list $tile_y $core_top] {
    set columns [lsort -integer -unique [lmap inst [$block getInsts] {
      expr {[string match [format TAP_ROW_${band}_%02d_* $slot] [$inst getName]] ? [lindex [$inst getLocation] 0] : [continue]}
    }]]
    set left $west
    foreach column [concat $columns [expr {$west + $tile_width}]] {
      if {$column > $left} {
        create_blockage -region [list [um $left] [um $bottom] [um $column] [um $top]]
      }
      set left [expr {$column + [$tap getWidth]}]
    }
  }
}

report_design_area
source flow/common/save.tcl
