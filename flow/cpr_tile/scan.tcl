source flow/common/setup.tcl
source flow/cpr_tile/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en_in] getNet]

# SWAP
# Every DFFHQN becomes the SDFH of the same drive, with its enable on scan_en_in. The scan cell has two pins more,
# which odb cannot swap in place, so it takes the old cell's name and nets. The reset synchronizer stages
# (DFFASRHQN) keep their cells and stay off the chains.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive library]} continue
  set scan_master [$db findMaster SDFH${drive}_$library]
  if {$scan_master eq "NULL"} {
    error "no scan cell for [$inst getName]"
  }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  lappend flops $inst
}
puts "Swapped [llength $flops] flops to scan cells"

# FIRST PLACEMENT
global_placement -density $place_density

# CHAINS
# The flops are split by height into one band for each chain, the lowest band to the lowest scan pins. A band is
# walked as a snake through an odd number of strips, so that each chain starts at the west edge and ends at the east.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

# Removes a cell whose outputs nothing reads, and then the cells that only fed it.
proc drop_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        drop_unused [$iterm getInst]
      }
    }
  }
}

set dbu [$block getDbUnitsPerMicron]
set placed [lsort -integer -index 1 [lmap inst $flops { centre $inst }]]
set scan_ins {}
foreach port [get_ports scan_in*] {
  set bterm [$block findBTerm [get_full_name $port]]
  lappend scan_ins [list [[[lindex [$bterm getBPins] 0] getBBox] yMin] $bterm]
}
set scan_ins [lmap pin [lsort -integer -index 0 $scan_ins] { lindex $pin 1 }]
set chains [llength $scan_ins]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {[llength $placed] / $chains + ($chain < [llength $placed] % $chains)}]
  set band [lrange $placed $start [expr {$start + $length - 1}]]
  incr start $length

  set band_height [expr {double([lindex $band end 1] - [lindex $band 0 1]) / $dbu}]
  set strips [expr {2 * int(round($band_height / $scan_strip_height / 2)) + 1}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set cells [lrange $band [expr {$strip * $length / $strips}] [expr {($strip + 1) * $length / $strips - 1}]]
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap cell [lsort -integer -index 0 $direction $cells] { lindex $cell 2 }]
  }

  set scan_in [lindex $scan_ins $chain]
  set net [$scan_in getNet]
  set wire 0
  set last [centre [lindex $order 0]]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set here [centre $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $last 0]) + abs([lindex $here 1] - [lindex $last 1])}]
    set last $here
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # The scan output had a constant driver in the netlist; a buffer from the chain's last flop takes its place.
  set scan_out [$block findBTerm [string map {scan_in scan_out} [$scan_in getName]]]
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      drop_unused $driver
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer [regsub -all {[][]} [$scan_out getName] _]buffer]
  [$out_buffer findITerm A] connect $net
  [$out_buffer findITerm Y] connect $out_net
  puts [format "Chain %d: %s to %s, %d flops in %d strips, %.0f um between flops" $chain [$scan_in getName] \
    [$scan_out getName] [llength $order] $strips [expr {double($wire) / $dbu}]]
}

source flow/cpr_tile/chains.tcl

source flow/common/save.tcl
