source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

# OUTLINE
# The core holds the synthesized cells at the planned utilization, about three times as tall as wide, in an even
# number of rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_width [expr {sqrt($cell_area / $utilization / $height_per_width)}]
set sites [expr {int(ceil($core_width / $site_width))}]
set rows [expr {2 * int(ceil($height_per_width * $sites * $site_width / $row_height / 2))}]

# A later release of the same tile keeps the released core, so that its outline, pins and abstract stay.
if {$keep_outline} {
  lassign $released_core sites rows
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Outline: cells %.1f um2, core %.3f x %.3f um, %d rows of %d sites" \
  $cell_area $core_width $core_height $rows $sites]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M5 -clock M2-M5

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
source flow/common/save.tcl
