source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl
source $::env(FLOW_ECO_COMMANDS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_REPORTS)
proc um {value} { expr {double($value) / $::dbu} }

# RELEASED LAYOUT
# Places of every cell and the pins of every net, to find what the change touches.
proc placement {} {
  set places {}
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc net_pins {} {
  set pins {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set released [placement]
set released_pins [net_pins]
global_route -start_incremental

# NETLIST
# The patched netlist, with the released scan chains and its new flops at their ends, replaces the released one.
# Cells that still serve stay where they stand.
set changed [take_netlist $::env(FLOW_NETLIST) isabela_cpr]
set added [lmap inst [$block getInsts] { expr {[dict exists $released [$inst getName]] ? [continue] : $inst} }]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] 1
}
set removed [lmap name [dict keys $released] { expr {[dict exists $kept $name] ? [continue] : $name} }]
puts "Netlist: $changed nets changed, [llength $added] cells added, [llength $removed] removed"

# PORT BUFFERS
# Every released input reaches its logic through a buffer. A new reader that the netlist change put on the port's
# own net moves behind that released buffer.
set behind 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
  set buffer ""
  set readers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $released [$inst getName]]} {
      lappend readers $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "" || ![llength $readers]} continue
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $readers {
    $iterm disconnect
    $iterm connect $output
    incr behind
  }
}
puts "Port buffers: $behind new readers moved behind them"

# CLOCK
# A new flop or clock gate hangs on a leaf of the released tree of its own clock: the leaf net that drives the
# nearest released register behind the same root or gate.
proc clock_sinks {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc tree_root {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}
set leaves {}
foreach leaf [$block getNets] {
  if {[$leaf getSigType] eq "CLOCK"} {
    dict lappend leaves [tree_root $leaf] $leaf
  }
}
set hung 0
foreach inst $added {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  set root [tree_root $net]
  set best ""
  set distance ""
  lassign [centre $inst] x y
  if {![dict exists $leaves $root]} {
    error "[$inst getName] is clocked from [$root getName], which drives no released tree"
  }
  foreach leaf [dict get $leaves $root] {
    foreach sink [clock_sinks $leaf] {
      set other [$sink getInst]
      if {[dict exists $new_cells [$other getName]] || [$other isBlock]} continue
      lassign [centre $other] other_x other_y
      set length [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance eq "" || $length < $distance} {
        set distance $length
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "no released register shares the clock of [$inst getName]"
  }
  if {$best ne $net} {
    $pin disconnect
    $pin connect $best
    incr hung
  }
}
puts "Clock: $hung new cells moved onto leaves of the released trees"

# PLACEMENT
# New cells are legalized in the control, beside their pins; every released cell is locked. The rest of the core is
# blocked for the legalizer.
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set control_east [expr {[tcl::mathfunc::min {*}[lmap tile $tiles { [$tile getBBox] xMin }]] - round($channel_width * $dbu)}]
set core [$block getCoreArea]
set blockage [create_blockage -region [list [um $control_east] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]]

proc lock_released {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::released [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
      $inst setPlacementStatus $status
    }
  }
}

lock_released LOCKED
detailed_placement
lock_released PLACED

# REPAIR
# Setup is repaired at SS and hold at FF on the placement's estimates, with the tiles' own hold ends left out as in
# the released flow. Released cells are kept as they are, so repair sizes and buffers the new logic alone, and may
# buffer a released net into it.
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
leave_tile_hold_out
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
lock_released LOCKED
detailed_placement
lock_released PLACED
odb::dbBlockage_destroy [lindex [$block getBlockages] end]
check_placement -verbose

# CHANGES
# Cells added, removed, resized and moved, against the released layout.
set now [placement]
set counts {added 0 removed 0 resized 0 moved 0 outside 0}
dict for {name place} $now {
  if {![dict exists $released $name]} {
    dict incr counts added
    if {[lindex $place 1] >= $control_east} {
      dict incr counts outside
      puts "Outside the control: $name"
    }
    continue
  }
  set before [dict get $released $name]
  if {[lindex $before 0] ne [lindex $place 0]} {
    dict incr counts resized
  }
  if {[lrange $before 1 3] ne [lrange $place 1 3]} {
    dict incr counts moved
  }
}
dict set counts removed [llength [lmap name [dict keys $released] { expr {[dict exists $now $name] ? [continue] : $name} }]]
puts "Changes: [dict get $counts added] cells added, [dict get $counts removed] removed,\
  [dict get $counts resized] resized, [dict get $counts moved] moved"
if {[dict get $counts outside]} {
  error "[dict get $counts outside] new cells lie outside the control"
}

# ROUTING
# Nets whose pins changed, or whose cells moved or were resized, lose their wires and are routed again; all other
# wires stay.
set rerouted {}
set pins_now [net_pins]
dict for {name pins} $pins_now {
  set touched [expr {![dict exists $released_pins $name] || [dict get $released_pins $name] ne $pins}]
  if {!$touched} {
    foreach pin $pins {
      set inst [lindex $pin 0]
      if {![dict exists $released $inst] || [dict get $released $inst] ne [dict get $now $inst]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
puts "Routing: [llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports/eco_route_drc.rpt -verbose 1

set file [open $reports/eco_changes.txt w]
puts $file "cells_added [dict get $counts added]"
puts $file "cells_removed [dict get $counts removed]"
puts $file "cells_resized [dict get $counts resized]"
puts $file "cells_moved [dict get $counts moved]"
puts $file "nets_rerouted [llength $rerouted]"
close $file

source flow/common/save.tcl
