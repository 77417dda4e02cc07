# Usage: LAYOUT_DEF=layout.def LAYOUT_LEFS="tech.lef cells.lef tile.lef" LAYOUT_LIBS="cells_SS.lib ..."
#   TILE_LIB=cpr_tile_SS.lib openroad -no_init -exit clock_tree.tcl
# Times clk_dsp on the layout at the slow corner, with its own extraction and 5% derates, and holds the top tree to
# the physical plan: from the clk_dsp pin to every tile clock pin at most 300 ps, those pins within 30 ps of each
# other, and to every register of the block, the tiles' own by their view's clock tree paths, at most 595 ps with
# a skew of at most 100 ps.

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

set limits {pin 300 spread 30 insertion 595 skew 100}
if {[info exists ::env(CLOCK_LIMITS)]} {
  set limits [dict merge $limits $::env(CLOCK_LIMITS)]
}

if {[catch {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach liberty [concat $::env(LAYOUT_LIBS) $::env(TILE_LIB)] {
    read_liberty $liberty
  }
  read_def $::env(LAYOUT_DEF)
} message]} {
  fail "cannot read the layout: $message"
}

# PARASITICS
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
if {[catch {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
  file delete $spef
} message]} {
  fail "cannot extract the layout: $message"
}

# CLOCK
create_clock -name clk_dsp -period 941 [get_ports clk_dsp]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_dsp]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_propagated_clock [all_clocks]

proc arrival {pin} {
  sta::with_output_to_variable text [list report_arrival $pin]
  if {![regexp {\(clk_dsp \^\) r (\S+):(\S+)} $text -> early late] || $late eq "---"} {
    fail "no rising clk_dsp edge reaches $pin"
  }
  list $early $late
}

# The tile's view gives its shortest and longest clock tree path; the values at the slews of 10 and 40 ps bound
# those of a leaf buffer's edge.
proc tree_path {kind} {
  set file [open $::env(TILE_LIB)]
  set text [read $file]
  close $file
  if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\"\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
    fail "the tile's view has no ${kind}_clock_tree_path"
  }
  set values [split $row ,]
  expr {$kind eq "min" ? [lindex $values 2] : [lindex $values 4]}
}

# TILES
set block [ord::get_db_block]
set tiles [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]} }]
if {![llength $tiles]} {
  fail "no tile in the layout"
}
set pins {}
foreach tile $tiles {
  dict set pins $tile [arrival $tile/clk_dsp]
}
set lates [lmap {tile times} $pins { lindex $times 1 }]
set pin_latest [tcl::mathfunc::max {*}$lates]
set spread [expr {$pin_latest - [tcl::mathfunc::min {*}$lates]}]
set earliest [expr {[tcl::mathfunc::min {*}[lmap {tile times} $pins { lindex $times 0 }]] + [tree_path min]}]
set latest [expr {$pin_latest + [tree_path max]}]

# CONTROL
set registers 0
foreach pin [all_registers -rise_clock clk_dsp -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {[get_property $cell is_macro]} continue
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  lassign [arrival [get_full_name $pin]] early late
  set earliest [expr {min($earliest, $early)}]
  set latest [expr {max($latest, $late)}]
  incr registers
}

# REPORT
set figures [dict create pin $pin_latest spread $spread insertion $latest skew [expr {$latest - $earliest}]]
puts [format "clock_tree: %d tiles, %d registers of the block; tile pins by %.1f ps, spread %.1f ps; insertion %.1f ps,\
  skew %.1f ps" [llength $tiles] $registers $pin_latest $spread $latest [dict get $figures skew]]
set faults {}
dict for {name value} $figures {
  if {$value > [dict get $limits $name]} {
    lappend faults [format "%s %.1f ps over %s ps" $name $value [dict get $limits $name]]
  }
}
if {[llength $faults]} {
  fail [join $faults ", "]
}
puts "clock_tree: PASS"
