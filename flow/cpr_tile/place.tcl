source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REPAIR
source flow/cpr_tile/scan_enable.tcl
estimate_parasitics -placement

# The smallest usable buffer is a delay cell, which is slow to drive an input's wire across the tile. Inputs get a
# plain buffer, and hold repair pads their registers near the flops.
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_L
buffer_ports -outputs

# SLOT BUS LAUNCH
# A register that launches a slot bus bit has 120 ps to its pin at SS and must hold 40 ps at FF. Placement pulls it
# some 30 um inside, towards the logic that also reads it, and hold repair, which reads port paths several ps worse
# than sign-off, pads it past the setup budget. Each is moved beside its pin instead, its other loads are split onto a
# branch buffer, and the stage to the pin is built here and left alone by the repairs: an inverter and a delay cell,
# which give the hold share with no padding.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set launch_inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_SL]
set launch_delay [[ord::get_db] findMaster HB2xp67_ASAP7_75t_SL]
set branch_buffer BUFx2_ASAP7_75t_L
set launch_inset [expr {round(1.5 * $dbu)}]

# Timing-driven placement can leave a buffer between the inverter and the port's own buffer. It is taken out first,
# so that every launch has the same three stages.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set between {}
foreach port [get_ports {dq_eb_out* dq_wb_out* vb_out*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set buffers {}
  while {[set driver [net_driver $net]] ne "" && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} continue
  set flop [net_driver [[$driver findITerm A] getNet]]
  if {$flop eq "" || ![string match SDFH* [[$flop getMaster] getName]]} continue
  foreach buffer [lrange $buffers 1 end] {
    lappend between [sta::find_instance [$buffer getName]]
  }
}
if {[llength $between]} {
  remove_buffers $between
}
puts "Slot bus launch: [llength $between] buffers taken out between inverter and port buffer"

set launched 0
foreach port [get_ports {dq_eb_out* dq_wb_out* vb_out*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set cells {}
  set nets {}
  set net [$bterm getNet]
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|SDFH)} [[$driver getMaster] getName] -> kind]} {
      set cells {}
      break
    }
    lappend cells $driver
    lappend nets $net
    if {$kind eq "SDFH"} break
    set net [[$driver findITerm A] getNet]
  }
  if {![llength $cells]} continue
  lassign $cells output inverter flop
  if {[llength $cells] != 3 || ![string match INV* [[$inverter getMaster] getName]]} {
    error "[$bterm getName] is launched through [join [lmap inst $cells { [$inst getMaster] getName }] {, }]"
  }

  $inverter swapMaster $launch_inverter
  $output swapMaster $launch_delay
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set west [expr {[$pin_box xMin] <= [$core xMin]}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set x [expr {$west ? [$core xMin] + $launch_inset : [$core xMax] - $launch_inset - $width}]
    $inst setLocation $x [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }

  # Every load but the next stage, on the register's output and on the inverter's, goes onto a branch buffer
  # beside the register.
  foreach net [lrange $nets 1 end] stage [list $output $inverter] {
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $stage} {
        lappend others [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $others]} {
      set name [regsub -all {\\?[][]} [$net getName] _]
      insert_buffer -buffer_cell $branch_buffer -load_pins $others -buffer_name ${name}_branch \
        -net_name ${name}_branch -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }
  $inverter setDoNotTouch 1
  $output setDoNotTouch 1
  incr launched
}
puts "Slot bus launch: $launched registers moved beside their pins"

repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

source flow/cpr_tile/slvt.tcl

# REPORTS
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count 20 -format end > $reports/place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_tns
report_wns
report_worst_slack -max
report_design_area

source flow/cpr_tile/chains.tcl

write_verilog -remove_cells {TAPCELL*} $::env(FLOW_OUTPUT).v
source flow/common/save.tcl
