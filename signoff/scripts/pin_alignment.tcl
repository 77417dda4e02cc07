# Usage: LAYOUT_DEF=layout.def LAYOUT_LEFS="tech.lef cells.lef tile.lef" openroad -no_init -exit pin_alignment.tcl
# Every net between two tiles must join the east pin of one tile to the west pin of the next at the same height on
# the same layer, with nothing else on it, and where it is routed, run straight across the channel on that layer.

proc fail {message} {
  puts "pin_alignment: FAIL: $message"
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
set dbu [$block getDbUnitsPerMicron]

# TILES
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set tiles [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $tiles]
if {[llength $tiles] < 2} {
  fail "found [llength $tiles] tiles"
}
set slot_of {}
set slot 0
foreach inst $tiles {
  dict set slot_of [$inst getName] $slot
  incr slot
}

# ROUTES
# Wiring of the nets as the DEF gives it: layers, points and vias after ROUTED and NEW.
set routes {}
set file [open $::env(LAYOUT_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start >= 0 && $end > $start} {
  foreach record [lrange [split [string range $text $start $end] ";"] 1 end] {
    if {![regexp {^\s*-\s+(\S+)(.*)$} $record -> name body]} continue
    if {[string first "ROUTED" $body] < 0} continue
    dict set routes [string map {\\ {}} $name] $body
  }
}

# NETS
set checked 0
set routed 0
set faults {}
set per_channel {}
set skipped {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set pins {}
  set others 0
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $slot_of $name]} {
      lappend pins [list [dict get $slot_of $name] $iterm]
    } else {
      incr others
    }
  }
  if {[llength [lsort -unique [lmap pin $pins { lindex $pin 0 }]]] < 2} continue
  # A clock net is known by a clock pin anywhere on it: the abstract may give the tile's own as a signal.
  if {[$net getSigType] eq "CLOCK" || "CLOCK" in [lmap iterm [$net getITerms] { [$iterm getMTerm] getSigType }]} {
    lappend skipped [$net getName]
    continue
  }
  incr checked
  set name [$net getName]
  set others [expr {$others + [llength [$net getBTerms]]}]
  if {[llength $pins] != 2 || $others} {
    lappend faults "$name joins [llength $pins] tile pins and $others other pins"
    continue
  }
  lassign [lsort -integer -index 0 $pins] west east
  lassign $west west_slot west_pin
  lassign $east east_slot east_pin
  if {$east_slot != $west_slot + 1} {
    lappend faults "$name joins slots $west_slot and $east_slot, which are not neighbours"
    continue
  }
  set west_tile [[$west_pin getInst] getBBox]
  set east_tile [[$east_pin getInst] getBBox]
  lassign [lindex [$west_pin getGeometries] 0] west_layer west_box
  lassign [lindex [$east_pin getGeometries] 0] east_layer east_box
  set label "$name ([[$west_pin getInst] getName]/[[$west_pin getMTerm] getName] to [[$east_pin getInst] getName]/[[$east_pin getMTerm] getName])"
  if {[$west_box xMax] != [$west_tile xMax] || [$east_box xMin] != [$east_tile xMin]} {
    lappend faults "$label: the pins are not on the facing edges"
    continue
  }
  if {[$west_layer getName] ne [$east_layer getName]} {
    lappend faults "$label: pins on [$west_layer getName] and [$east_layer getName]"
    continue
  }
  set west_y [expr {([$west_box yMin] + [$west_box yMax]) / 2.0}]
  set east_y [expr {([$east_box yMin] + [$east_box yMax]) / 2.0}]
  if {$west_y != $east_y} {
    lappend faults [format "%s: pins at y %.3f and %.3f um" $label [expr {$west_y / $dbu}] [expr {$east_y / $dbu}]]
    continue
  }
  dict incr per_channel $east_slot

  if {![dict exists $routes $name]} continue
  incr routed
  set layer [$west_layer getName]
  set straight 1
  foreach {piece} [regexp -all -inline {(?:ROUTED|NEW)\s+[^+]*?(?=\sNEW\s|\+|$)} [dict get $routes $name]] {
    set piece [regsub -all {RECT\s*\([^)]*\)} $piece ""]
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $piece]
    set rest [regsub -all {\([^)]*\)} $piece ""]
    if {[lindex $rest 1] ne $layer || [llength $rest] > 2} {
      set straight 0
    }
    foreach {point x y} $points {
      if {$y ne "*" && $y != $west_y} {
        set straight 0
      }
    }
  }
  if {!$straight} {
    lappend faults "$label: the route leaves [$west_layer getName] or the pins' height"
  }
}

# REPORT
puts "pin_alignment: [llength $tiles] tiles, $checked tile-to-tile nets, $routed of them routed"
if {[llength $skipped]} {
  puts "  clock nets left to the clock checks: $skipped"
}
dict for {slot count} $per_channel {
  puts [format "  channel %s|%s: %d nets aligned" [[lindex $tiles [expr {$slot - 1}]] getName] \
    [[lindex $tiles $slot] getName] $count]
}
foreach fault [lrange $faults 0 19] {
  puts "  $fault"
}
if {[llength $faults] > 20} {
  puts "  and [expr {[llength $faults] - 20}] more"
}
if {!$checked} {
  fail "no net joins two tiles"
}
if {[llength $faults]} {
  fail "[llength $faults] of $checked tile-to-tile nets are not straight across their channel"
}
puts "pin_alignment: PASS"
