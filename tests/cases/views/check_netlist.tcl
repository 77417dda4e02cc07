set folder $::env(VIEWS_FOLDER)
set level $::env(VIEWS_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7

proc view {name} {
  set path $::folder/$name
  if {![file isfile $path]} {
    error "missing view $path"
  }
  return $path
}

# LIBRARIES
# Cells at SS, and the tile by its own view where the level holds tiles.
foreach vt $::env(VIEWS_VT) {
  foreach kind {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_SS_nldm_*.lib*]
  }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(VIEWS_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
if {$level ne "cpr_tile"} {
  read_liberty [view cpr_tile_SS.lib]
  read_lef [view cpr_tile.lef]
}

# NETLIST
read_verilog [view $level.v]
link_design $level
set block [ord::get_db_block]
set tiles [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]]
puts "$level.v: [llength [$block getInsts]] instances, $tiles of them tiles, [llength [$block getBTerms]] ports"

# PARASITICS
# Every corner's SPEF must annotate every driver with a load. Drivers left open, such as unused outputs of the full
# adders and the end tiles' open buses, have no wire to annotate. SS is read last and timed.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? [get_nets -quiet -of_objects [get_ports $name]] : [get_nets -quiet -of_objects $pin]}]
  expr {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

foreach corner {TT FF SS} {
  read_spef [view ${level}_$corner.spef]
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> open]} {
    error "no annotation count for ${level}_$corner.spef:\n$text"
  }
  set missed [lmap name [regexp -all -inline -line {^ (\S+)$} $text] {
    expr {[string index $name 0] ne " " && [loaded $name] ? $name : [continue]}
  }]
  if {[llength $missed]} {
    error "${level}_$corner.spef leaves loaded drivers unannotated: [lrange $missed 0 7]"
  }
}
puts "${level}_{TT,FF,SS}.spef: every loaded driver annotated, $open open drivers left out"

# TIMING
set ::clock_tree_built 1
read_sdc [view $level.func.sdc]
foreach delay {max min} {
  sta::with_output_to_variable text [list report_checks -path_delay $delay -group_path_count 1 -digits 1]
  set slacks [regexp -all -inline {\n\s*([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
  if {![llength $slacks]} {
    error "no $delay path in the report of $level:\n$text"
  }
  dict set worst $delay [tcl::mathfunc::min {*}[lmap {match slack} $slacks { set slack }]]
}
puts [format "%s at SS on its own constraints: setup slack %.1f ps, hold slack %.1f ps" $level \
  [dict get $worst max] [dict get $worst min]]
