# Usage: LAYOUT_DEF=layout.def LAYOUT_LEFS="tech.lef cells.lef tile.lef" openroad -no_init -exit channel_cells.tcl
# Counts the top-level cells in the channels beside the tiles: logic cells, clock buffers and physical-only cells
# (taps, fill, decap). A channel may hold no logic other than the buffers of a clock tree.

proc fail {message} {
  puts "channel_cells: FAIL: $message"
  exit 1
}

if {[catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  fail "cannot read the layout: $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]

# CHANNELS
# The gap between two neighbouring tiles, and a gap as wide west of the first tile and east of the last, over the
# height of the die.
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
if {[llength $tiles] < 2} {
  fail "found [llength $tiles] tiles"
}
set gap [expr {[[[lindex $tiles 1] getBBox] xMin] - [[[lindex $tiles 0] getBBox] xMax]}]
set channels {}
foreach inst $tiles {
  lappend channels [list "west of [$inst getName]" [expr {[[$inst getBBox] xMin] - $gap}] [[$inst getBBox] xMin]]
}
set last [[lindex $tiles end] getBBox]
lappend channels [list "east of [[lindex $tiles end] getName]" [$last xMax] [expr {[$last xMax] + $gap}]]

# CLOCK BUFFERS
# Buffers and inverters met walking back from the clock pins of cells and tiles towards the clock ports. A tile's
# abstract may give its clock pin as a signal, so the tiles' pins named in TILE_CLOCK_PINS count as clock pins.
set clock_buffers {}
set nets {}
set tile_clocks [expr {[info exists ::env(TILE_CLOCK_PINS)] ? $::env(TILE_CLOCK_PINS) : "clk_dsp"}]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK" ||
      ([[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $tile_clocks)}]
    if {$clock_pin && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
set nets [lsort -unique $nets]
if {![llength $nets]} {
  fail "no clock pin is connected"
}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $clock_buffers [$inst getName]]} continue
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} continue
    dict set clock_buffers [$inst getName] 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [$input getNet]
      }
    }
  }
}

# COUNT
set physical {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set totals {logic 0 clock 0 physical 0}
set offenders {}
puts [format "%-24s %8s %8s %8s" channel logic clock physical]
foreach channel $channels {
  lassign $channel name west east
  set counts {logic 0 clock 0 physical 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMax] <= $west || [$box xMin] >= $east} continue
    if {[$master getType] in $physical} {
      dict incr counts physical
    } elseif {[dict exists $clock_buffers [$inst getName]]} {
      dict incr counts clock
    } else {
      dict incr counts logic
      lappend offenders "[$inst getName] ([$master getName]) $name"
    }
  }
  puts [format "%-24s %8d %8d %8d" $name [dict get $counts logic] [dict get $counts clock] [dict get $counts physical]]
  dict for {kind count} $counts {
    dict incr totals $kind $count
  }
}
puts [format "%-24s %8d %8d %8d" total [dict get $totals logic] [dict get $totals clock] [dict get $totals physical]]
foreach offender [lrange $offenders 0 19] {
  puts "  logic cell $offender"
}
if {[llength $offenders]} {
  fail "[llength $offenders] logic cells in the channels"
}
puts "channel_cells: PASS"
