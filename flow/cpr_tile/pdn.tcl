source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
pdngen

# CHECK
# No M5 strap may cover a track of a north or south pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($strap_clearance * $dbu)}]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend straps [list [$box xMin] [$box xMax]]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      foreach strap $straps {
        if {[$box xMax] + $clearance > [lindex $strap 0] && [$box xMin] - $clearance < [lindex $strap 1]} {
          error "[$bterm getName] lies on the track of an M5 strap"
        }
      }
    }
  }
}
puts "[llength $straps] M5 strap pieces clear of the north and south pins"

source flow/common/save.tcl
