# FEEDTHROUGHS
# The window tracks and slot buses that pass through the tile share their input with registers here, which need
# tens of ps of hold at FF. The buffers from such an input to its output are kept as they are, and the registers
# are moved behind a buffer of their own, so that hold repair pads only their branch and the 60 ps pin to pin stay.
# Where the release names cells for the slot buses, their first buffer, which also drives the branch, and the rest
# get those sizes.
set block [ord::get_db_block]
set branch_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set kept 0
set split 0
foreach port [get_ports {eb_t0_out* wb_t0_out* dq_eb_out* dq_wb_out* vb_out*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set chain {}
  while 1 {
    lappend chain $net
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      set chain {}
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $chain]} continue

  foreach net $chain {
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set on_chain [expr {[string match BUF* [[$inst getMaster] getName]] \
        && [lsearch -exact $chain [[$inst findITerm Y] getNet]] >= 0}]
      if {!$on_chain} {
        lappend others [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $others]} {
      # Brackets from a port's name would be escaped in the SPEF, where sign-off then misses the new cell.
      set name [regsub -all {\\?[][]} [$net getName] _]
      insert_buffer -buffer_cell [$branch_buffer getName] -load_pins $others \
        -buffer_name ${name}_branch -net_name ${name}_branch
      incr split
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set buffer [$iterm getInst]
      if {[llength $slot_feedthrough_cells] && [regexp {^(dq_eb|dq_wb|vb)_out} [get_full_name $port]]} {
        set first [expr {[[$buffer findITerm A] getNet] eq [lindex $chain end]}]
        $buffer swapMaster [[ord::get_db] findMaster [lindex $slot_feedthrough_cells [expr {!$first}]]]
      }
      $buffer setDoNotTouch 1
    }
    incr kept
  }
}
puts "Feedthroughs: $kept nets kept, $split register branches split off"
