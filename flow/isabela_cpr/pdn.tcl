source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 hang on M3 straps, which join the M6 and M7 mesh, and M8 and M9 lie on top. The tiles' M5
# straps are their supply pins and join M6.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach strap [list $rail_straps {*}$mesh_straps] {
  lassign $strap layer width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name tiles -macro -cells cpr_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M5 M6}

# SIDE PIN BAND
# Every gap beside a tile is kept free of grid vias from M4 up over the height of the tiles' side pins, by M4
# blockages that stand only while the grid is built.
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set master [[lindex $tiles 0] getMaster]
set band_low [$master getHeight]
set band_high 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $pin_layer_ew} continue
      if {[$box xMin] > 0 && [$box xMax] < [$master getWidth]} continue
      set band_low [expr {min($band_low, [$box yMin])}]
      set band_high [expr {max($band_high, [$box yMax])}]
    }
  }
}
set margin [expr {round($band_margin * $dbu)}]
set channel [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax]}]
set blockages {}
foreach inst $tiles {
  set box [$inst getBBox]
  set low [expr {[$box yMin] + $band_low - $margin}]
  set high [expr {[$box yMin] + $band_high + $margin}]
  foreach west [list [expr {[$box xMin] - $channel}] [$box xMax]] {
    lappend blockages [odb::dbObstruction_create $block [$tech findLayer $pin_layer_ew] \
      $west $low [expr {$west + $channel}] $high]
  }
}
# Grid vias keep clear of the tiles' edges too: beside an edge, their pads on M4 and M5 break the spacing to the
# tiles' obstructions.
set clearance [expr {round($edge_clearance * $dbu)}]
foreach inst $tiles {
  set box [$inst getBBox]
  foreach layer [list $pin_layer_ew $pin_layer_ns] {
    foreach west [list [expr {[$box xMin] - $clearance}] [$box xMax]] {
      lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
        $west [$box yMin] [expr {$west + $clearance}] [$box yMax]]
    }
  }
}
pdngen
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# CHECK
# No grid shape on M4 may lie in a gap beside a tile within the band.
set found 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layers [lmap shape [$via getBoxes] { [$shape getTechLayer] getName }]
      } else {
        set layers [[$box getTechLayer] getName]
      }
      if {$pin_layer_ew ni $layers} continue
      foreach inst $tiles {
        set tile [$inst getBBox]
        set low [expr {[$tile yMin] + $band_low}]
        set high [expr {[$tile yMin] + $band_high}]
        if {[$box yMax] < $low || [$box yMin] > $high} continue
        if {[$box xMax] > [$tile xMin] - $channel && [$box xMin] < [$tile xMax] + $channel} {
          incr found
        }
      }
    }
  }
}
if {$found} {
  error "$found grid shapes on $pin_layer_ew lie in the side pin band beside a tile"
}
puts [format "Side pin band %.3f to %.3f um of the tile kept free of grid shapes on %s" \
  [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] $pin_layer_ew]

source flow/common/save.tcl
