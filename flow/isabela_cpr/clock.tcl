source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
proc um {value} { expr {double($value) / $::dbu} }

# TILES AND CHANNELS
# Channel c lies west of the tile in slot c, beside its clock pin.
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
  [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
set channel [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax]}]
set clock_pin [[lindex $tiles 0] findITerm clk_dsp]
set clock_y [expr {([[$clock_pin getBBox] yMin] + [[$clock_pin getBBox] yMax]) / 2}]

# The rows of channel c, which the floorplan names ROW_channel_CC_N.
proc channel_rows {slot} {
  lmap row [$::block getRows] { expr {[string match [format ROW_channel_%02d_* $slot] [$row getName]] ? $row : [continue]} }
}

# Places a buffer of the tree in channel c, on its west or east side, in the free row nearest to y. Cells of the
# tree are fixed there by hand, since the channels are blocked to the placer.
proc place_in_channel {name master slot side y} {
  set master [$::db findMaster $master]
  set width [$master getWidth]
  set rows [lsort -command [list apply {{y a b} {
    expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}
  }} $y] [channel_rows $slot]]
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {$side eq "west" ? [$box xMin] : [$box xMax] - int(ceil(double($width) / $site)) * $site}]
    set free 1
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isCore] && ![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
      set other [$inst getBBox]
      if {[$other yMin] != [$box yMin] || [$other xMax] <= $x || [$other xMin] >= $x + $width} continue
      set free 0
      break
    }
    if {!$free} continue
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  error "no room for $name in channel $slot"
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# TRUNK
# The clock enters over channel 8 and is split in halves, quarters and eighths of the row, each level a buffer in
# the channel at the middle of the tiles it serves, so that every way from the root to a pair of tiles is equally
# long. A buffer of the last level drives the leaf buffers of the two tiles on either side of its channel, and
# each leaf buffer stands next to its tile's clock pin.
set source [[$block findBTerm clk_dsp] getNet]
set sinks [lmap iterm [$source getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $sinks {
  $iterm disconnect
}

# The port's long wire down channel 8 ends at a buffer of its own, ahead of the root; the stage also sets the whole
# tree later, which the phases' hold at the derotator needs.
set entry [place_in_channel clock_entry $entry_cell 8 west $clock_y]
connect $entry A $source
set entry_net [odb::dbNet_create $block clock_entry_out]
connect $entry Y $entry_net
set trunk [list $entry]
set trunk_nets [list $entry_net]
set root [place_in_channel clock_root [lindex $trunk_cells 0] 8 west $clock_y]
connect $root A $entry_net
lappend trunk $root
set root_net [odb::dbNet_create $block clock_root_out]
connect $root Y $root_net
lappend trunk_nets $root_net

# Level k buffers stand in the channels at the middle of each 16 / 2^k tiles; their driver is the one of level
# k - 1 whose half they lie in.
set drivers [list 8 $root_net]
set levels {}
foreach level {1 2 3} cell [lrange $trunk_cells 1 end] {
  set span [expr {16 >> $level}]
  set next {}
  for {set first 0} {$first < 16} {incr first $span} {
    set slot [expr {$first + $span / 2}]
    set parent [expr {($first / (2 * $span)) * 2 * $span + $span}]
    set inst [place_in_channel clock_l${level}_[format %02d $slot] $cell $slot west $clock_y]
    connect $inst A [dict get $drivers $parent]
    set net [odb::dbNet_create $block clock_l${level}_[format %02d $slot]_out]
    connect $inst Y $net
    lappend trunk $inst
    lappend trunk_nets $net
    dict set next $slot $net
  }
  set drivers $next
  dict set levels $level $drivers
}

# A root of its own for the east half, beside the first one, takes the level-1 buffer of channel 12 off the west
# root's net.
if {$split_root} {
  set east_root [place_in_channel clock_root_east [lindex $trunk_cells 0] 8 east $clock_y]
  connect $east_root A $entry_net
  set east_net [odb::dbNet_create $block clock_root_east_out]
  connect $east_root Y $east_net
  set east_level [$block findInst clock_l1_12]
  [$east_level findITerm A] disconnect
  connect $east_level A $east_net
  lappend trunk $east_root
  lappend trunk_nets $east_net
}

# LEAVES
foreach tile $tiles {
  set slot [lsearch $tiles $tile]
  set parent [expr {$slot % 2 ? $slot : $slot + 1}]
  set leaf [place_in_channel clock_leaf_[format %02d $slot] $leaf_cell $slot east $clock_y]
  connect $leaf A [dict get $drivers $parent]
  set net [odb::dbNet_create $block clock_tile_[format %02d $slot]]
  connect $leaf Y $net
  [$tile findITerm clk_dsp] connect $net
  lappend trunk $leaf
}

# CONTROL BRANCH
# The control's own tree is about as deep as the tiles', so its branch leaves the trunk two levels above the
# leaves, at channel 4, through a buffer of its own, so that the long way to channel 0 does not load that level.
# Its last buffer stands in channel 0, beside the control, and buffers are added ahead of it below until the
# control is balanced against the tiles. Where the release asks for it, the branch takes the net ahead of both roots
# instead of level 1, because the control's own tree came out later than the tiles' there. Both roots then still see
# the same load.
set tap [place_in_channel clock_control_tap $tap_cell 4 west $clock_y]
connect $tap A [expr {$control_from_entry ? $entry_net : [dict get $levels 1 4]}]
set branch_net [odb::dbNet_create $block clock_control_tap_out]
connect $tap Y $branch_net
lappend trunk $tap
lappend trunk_nets $branch_net
set branch [place_in_channel clock_control $branch_cell 0 west $clock_y]
connect $branch A $branch_net
set control_net [odb::dbNet_create $block clock_control_out]
connect $branch Y $control_net
lappend trunk $branch
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  $iterm connect $control_net
}

# The trunk runs on M6 and M7 at double width and spacing.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  route_net_on_layers [$net getName] $trunk_layers
}
puts "Top tree: [llength $trunk] buffers in the channels"

# CONTROL TREES
# The control's clk_dsp registers and all pclk registers get trees of their own. The nets behind the clock gates
# are built first, so that the trees from the control's branch and from pclk balance the gates' own delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gated {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach nets [list $gated [list clock_control_out [[[$block findBTerm pclk] getNet] getName]]] {
  build_clock_tree $control_max_skew $clock_max_slew -clk_nets $nets -buf_list $clock_buffers
}

# BALANCE
# The tiles' registers lie the insertion delay of their view behind their clock pins, taken midway between the
# view's shortest and longest way at a slew of 20 ps. Buffers go into the control's branch, in channel 0, until the
# mean arrival at the control's clk_dsp registers reaches the tiles' at SS.
set ::clock_tree_built 1
source flow/isabela_cpr/clock_report.tcl

estimate_parasitics -placement
set target [tile_mean SS]
set added 0
while {[mean_clock_arrival clk_dsp SS] < $target - $balance_step / 2} {
  incr added
  set name clock_balance_$added
  set inst [place_in_channel $name $branch_cell 0 west $clock_y]
  set input [$branch findITerm A]
  set net [$input getNet]
  $input disconnect
  connect $inst A $net
  set between [odb::dbNet_create $block ${name}_out]
  connect $inst Y $between
  $input connect $between
  lappend trunk $inst
  lappend trunk_nets $between
  estimate_parasitics -placement
  if {$added > 40} {
    error "the control's branch needs over 40 buffers to reach the tiles"
  }
}

puts [format "Balance: %d buffers, control %.1f ps against tiles %.1f ps at SS" $added \
  [mean_clock_arrival clk_dsp SS] $target]

# ENTRY DELAY
# Each buffer goes in ahead of the entry buffer, or of the last one added, beside it in channel 8, so that the port's
# wire ends at the first of them and the entry buffer still drives the roots and the control's branch.
if {$entry_delay_cell ne ""} {
  set delays 0
  set latest [latest_register SS]
  set step 0
  set first $entry
  while {$latest + $step < $entry_target} {
    incr delays
    set name clock_entry_delay_$delays
    set inst [place_in_channel $name $entry_delay_cell 8 west $clock_y]
    set input [$first findITerm A]
    set net [$input getNet]
    $input disconnect
    connect $inst A $net
    set between [odb::dbNet_create $block ${name}_out]
    connect $inst Y $between
    $input connect $between
    lappend trunk $inst
    lappend trunk_nets $between
    set first $inst
    estimate_parasitics -placement
    set step [expr {[latest_register SS] - $latest}]
    set latest [expr {$latest + $step}]
    if {$delays > 20} {
      error "the entry delay needs over 20 buffers"
    }
  }
  puts [format "Entry delay: %d buffers, latest register %.1f ps at SS against %s ps" $delays $latest $entry_target]
}

# Repair keeps the tree's cells and nets, down to the tiles' clock pins.
foreach object [concat $trunk $trunk_nets [lmap tile $tiles { [$tile findITerm clk_dsp] getNet }]] {
  $object setDoNotTouch 1
}

# CHANNEL BLOCKAGES
# The blockages over each channel are drawn anew around the tree's buffers, which would otherwise stand under them.
# Each leaves out the column of taps and every buffer, band by band.
foreach tile $tiles {
  set east [[$tile getBBox] xMin]
  set west [expr {$east - $channel}]
  set low [[$tile getBBox] yMin]
  set high [[$tile getBBox] yMax]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= $west && [$box xMax] <= $east} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set holes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $west || [$box xMax] > $east || [$box yMin] < $low || [$box yMax] > $high} continue
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      lappend holes [list [$box xMin] [$box xMax] $low $high]
    } elseif {[string match clock_* [$inst getName]]} {
      lappend holes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set holes [lsort -unique $holes]
  set edges [lsort -integer -unique [concat $low $high {*}[lmap hole $holes { lrange $hole 2 3 }]]]
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set left $west
    foreach hole [lsort -integer -index 0 $holes] {
      lassign $hole hole_west hole_east hole_bottom hole_top
      if {$hole_top <= $bottom || $hole_bottom >= $top} continue
      if {$hole_west > $left} {
        create_blockage -region [list [um $left] [um $bottom] [um $hole_west] [um $top]]
      }
      set left [expr {max($left, $hole_east)}]
    }
    if {$left < $east} {
      create_blockage -region [list [um $left] [um $bottom] [um $east] [um $top]]
    }
  }
}

# PORT BUDGETS
# The budgets follow the tree from here on.
read_sdc $::env(FLOW_SDC)

# REPAIR
# Scan enable is set free as in placement. The phases lose their hold on the tile nets and get port buffers, and the
# band below the tiles loses its blockages, so that these buffers and the phases' hold cells can stand there.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
foreach bterm [$block getBTerms] {
  if {[string match dr_phase* [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 0
    set label [string map {[ _ ] {}} [$bterm getName]]
    set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
      -buffer_name port_$label -net_name port_${label}_net]]
    $inst setDoNotTouch 1
  }
}
set tile_y [tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] yMin }]]
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] yMax] <= $tile_y} {
    odb::dbBlockage_destroy $blockage
  }
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
leave_tile_hold_out
repair_timing -hold -hold_margin $hold_margin
repair_output_hold $output_hold_cell $output_hold_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
foreach corner $corners {
  report_top_tree $corner
}
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/cts_ends.rpt
report_checks -path_delay min_max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
foreach corner $corners {
  puts [format "%s: setup %.1f ps, hold %.1f ps" $corner [worst_slack -max -scene $corner] \
    [worst_slack -min -scene $corner]]
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_design_area

source flow/common/save.tcl
