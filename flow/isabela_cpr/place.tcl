source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)

# TIES
# Synthesis shares one tie cell among the constant inputs at both ends of the row; each gets its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout $tie
}

# PORT BUFFERS
# The control's ports get their buffers ahead of placement; those of the symbols and the tile chains follow once the
# control stands, and the phases get theirs behind the tree, with their hold cells. Repair keeps them all.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  if {[$bterm getName] in {clk_dsp pclk}} continue
  set label [string map {[ _ ] {}} [$bterm getName]]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
    -buffer_name port_$label -net_name port_${label}_net]]
  $inst setDoNotTouch 1
  incr buffered
}
puts "Port buffers of the control: $buffered"

# CONTROL REGION
# Where the release asks for it, the control's cells are kept west of channel 0. Timing-driven placement of release
# 1.1's control otherwise drew a cone of the announcement logic to the free rows at the east end of the row, some
# 930 um from its registers. Tie cells stay free, since those of the east end belong beside the last tile.
if {$control_region} {
  set tile_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]} }]]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block control]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {$tile_west - round($channel_width * [$block getDbUnitsPerMicron])}] [$core yMax]
  set group [odb::dbGroup_create $region control]
  set grouped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$inst isFixed] || [string match TIE* [$master getName]]} continue
    $group addInst $inst
    incr grouped
  }
  puts "Control region: $grouped cells"
}

# PLACEMENT
# The region serves global placement alone: legalization would keep repair's new buffers out of it.
global_placement -timing_driven -density $place_density
if {$control_region} {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# REPAIR
# Scan enable is held low by the functional constraints, which would leave its net without buffers to the scan
# flops. It is set free here, with its paths untimed; the shift constraints time them.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Each symbol's buffer stands above its tile's pin, in the band whose blockages are lifted here; those of the tile
# chains go into the control and the tie rows.
set tile_top [tcl::mathfunc::max {*}[lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMax] : [continue]} }]]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMin] >= $tile_top} {
    odb::dbBlockage_destroy $blockage
  }
}
set band [expr {($tile_top + [[$block getCoreArea] yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(eq_data|scan_in|scan_out)\[} [$bterm getName]] || ![[$bterm getNet] isDoNotTouch]} continue
  set net [$bterm getNet]
  $net setDoNotTouch 0
  set label [string map {[ _ ] {}} [$bterm getName]]
  set location {}
  set cell $port_buffer
  if {[string match eq_data* [$bterm getName]]} {
    set box [$bterm getBBox]
    set location [list -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] $band]]
    set cell $symbol_buffer
  }
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$net getName] \
    -buffer_name port_$label -net_name port_${label}_net {*}$location]]
  $inst setDoNotTouch 1
  incr buffered
}
puts "Port buffers of the tiles: $buffered"
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_tns
report_wns
report_worst_slack -max
report_design_area

source flow/common/save.tcl
