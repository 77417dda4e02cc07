set folder $::env(VIEWS_FOLDER)
set corner $::env(VIEWS_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set levels {cpr_tile isabela_cpr}

proc view {name} {
  set path $::folder/$name
  if {![file isfile $path]} {
    error "missing view $path"
  }
  return $path
}

# The first few names of a list, for messages.
proc some {names} {
  set shown [lrange [lsort $names] 0 7]
  expr {[llength $names] > 8 ? "$shown and [expr {[llength $names] - 8}] more" : $shown}
}

# LIBERTY
# One corner a session. With several loaded, a block's clock tree delay was taken from the first at every corner.
foreach vt $::env(VIEWS_VT) {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
  }
}
foreach level $levels {
  read_liberty [view ${level}_$corner.lib]
}

# ABSTRACTS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VIEWS_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach level $levels {
  read_lef [view $level.lef]
}

# PINS
# The abstract and the Liberty view must have the same signal pins, in the same directions.
foreach level $levels {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "$level.lef has no macro $level"
  }
  set abstract {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      dict set abstract [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set library ${level}_$corner
  if {[get_lib_cells -quiet $library/$level] eq ""} {
    error "$library.lib has no cell $level in a library $library"
  }
  set timed {}
  foreach pin [get_lib_pins $library/$level/*] {
    if {![$pin is_bus]} {
      dict set timed [get_name $pin] [get_property $pin direction]
    }
  }
  set missing [lmap name [dict keys $abstract] { expr {[dict exists $timed $name] ? [continue] : $name} }]
  set extra [lmap name [dict keys $timed] { expr {[dict exists $abstract $name] ? [continue] : $name} }]
  set turned [lmap name [dict keys $abstract] {
    expr {[dict exists $timed $name] && [dict get $timed $name] ne [dict get $abstract $name] ? $name : [continue]}
  }]
  if {[llength $missing]} {
    error "$library.lib lacks pins of $level.lef: [some $missing]"
  }
  if {[llength $extra]} {
    error "$library.lib has pins that $level.lef lacks: [some $extra]"
  }
  if {[llength $turned]} {
    error "$library.lib and $level.lef give pins other directions: [some $turned]"
  }
  puts "$corner $level: [dict size $abstract] signal pins alike in $level.lef and $library.lib,\
    [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
}

# CHIP
# The clocks are propagated, so that the block's arcs count from its own clock pins.
read_verilog tests/cases/views/views_chip.v
link_design views_chip
read_sdc tests/cases/views/views_chip.sdc
set_propagated_clock [all_clocks]

# TIMED PORTS
# Every chip port must meet an arc or a check of the view, both late and early. A bit of a bus that lost its pin
# group still stands in the view, with no timing. Left out are the clocks, scan enable, which is held, the unread
# APB bits 31:30, and the early side of the resets, whose release the synchronizers time.
set unread {clk_dsp pclk scan_en apb_pwdata[30] apb_pwdata[31]}
set untimed {}
foreach port [get_ports *] {
  set name [get_name $port]
  foreach delay {max min} left [list $unread [concat $unread rst_dsp_n presetn]] {
    if {$name ni $left && [string match -nocase *inf* [get_property $port slack_$delay]]} {
      lappend untimed $name
    }
  }
}
set untimed [lsort -unique $untimed]
if {[llength $untimed]} {
  error "isabela_cpr_$corner.lib gives pins no timing: [some $untimed]"
}
puts "$corner isabela_cpr: every signal pin timed"

# PORT TIMING
# The worst path to some ends, read from the report: the capturing clock edge and the required and arrival times.
proc worst {delay group ends} {
  sta::with_output_to_variable text [list report_checks -path_delay $delay -to $ends -group_path_count 1 -digits 1]
  set edges [regexp -all -inline {\n\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  if {[llength $edges] != 4
      || ![regexp {\n\s*([-0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {\n\s*([-0-9.]+)\s+data required time} $text -> required]} {
    error "no $delay path to $group at $::corner in the report:\n$text"
  }
  list [lindex $edges end] $required $arrival
}

# At the inputs, the setup and hold that the block needs at its pins; at the outputs, its clock to output.
foreach {group ends} {
  "clk_dsp inputs" {rst_dsp_n eq_valid eq_data*}
  "pclk inputs" {presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[9]}
  "clk_dsp chains" {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
} {
  set pins [get_pins [lmap name $ends { string cat u_block/ $name }]]
  lassign [worst max $group $pins] edge required
  set setup [expr {$edge - $required}]
  lassign [worst min $group $pins] edge required
  set hold [expr {$required - $edge}]
  puts [format "%s %-15s setup %6.1f ps, hold %6.1f ps" $corner $group $setup $hold]
}
set results [open $::env(VIEWS_RESULT) w]
foreach {group ends} {
  "clk_dsp outputs" {dr_valid dr_phase*}
  "pclk outputs" {apb_prdata* apb_pready apb_pslverr scan_out[9]}
  "clk_dsp chains" {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8]}
} {
  set late [lindex [worst max $group [get_ports $ends]] 2]
  set early [lindex [worst min $group [get_ports $ends]] 2]
  puts [format "%s %-15s clock to output %6.1f to %6.1f ps" $corner $group $early $late]
  puts $results [list $corner $group $early $late]
}
close $results
