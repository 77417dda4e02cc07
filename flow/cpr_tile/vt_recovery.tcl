# THRESHOLD RECOVERY
# Repair swaps cells to SLVT by the flow's own port timing, which reads some port paths 20 ps worse than the
# sign-off does, and an SLVT register costs about 1 uW more than an LVT one at the workload. Where the release asks
# for it, each SLVT cell off the clock tree whose paths keep the margin on the extracted wires goes back to LVT, and
# returns to SLVT if that leaves less than half the margin. Hold cells and delay cells stay SLVT, which slows least
# from FF to SS: those of the phases also carry the block's path to the derotator, which the tile's budget does not
# see.
proc output_slack {inst} {
  set worst inf
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    foreach property {slack_max_rise slack_max_fall} {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

if {$recovery_margin > 0} {
  set swapped 0
  set restored 0
  foreach inst [get_cells *] {
    set db_inst [sta::sta_to_db_inst $inst]
    set master [[$db_inst getMaster] getName]
    if {![string match *_ASAP7_75t_SL $master] || [$db_inst isDoNotTouch]} continue
    if {[string match clkbuf* [$db_inst getName]] || [string match hold* [$db_inst getName]] \
      || [string match ICG* $master] || [string match HB* $master]} continue
    set slower [get_lib_cells -quiet */[regsub {_SL$} $master _L]]
    if {![llength $slower] || ![llength [get_pins -of_objects $inst -filter "direction == output"]]} continue
    if {[output_slack $inst] < $recovery_margin} continue
    replace_cell $inst $slower
    if {[output_slack $inst] < $recovery_margin / 2.0} {
      replace_cell $inst [get_lib_cells */$master]
      incr restored
    } else {
      incr swapped
    }
  }
  puts "Threshold recovery: $swapped cells back to LVT, $restored returned to SLVT"
}
set ::slvt_final 1
