source flow/isabela_cpr/setup.tcl
source flow/isabela_cpr/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# Every DFFHQN of the control becomes the SDFH of the same drive, with its enable on scan_en. The scan cell has two
# pins more, which odb cannot swap in place, so it takes the old cell's name and nets. The reset synchronizer
# stages (DFFASRHQN) keep their cells and stay off the chains.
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

# CLOCK DOMAINS
# A flop's clock is found by walking back from its clock pin through clock gates and buffers to a port.
proc clock_port {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set domains {}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk_dsp pclk}} {
    error "[$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# FIRST PLACEMENT
global_placement -density $place_density

# CHAINS
# Chain 8 takes the clk_dsp flops and chain 9 the pclk flops. Each is walked as a snake through strips of the
# control from south to north. The second stage of a synchronizer follows its first stage, so that the first
# stage feeds nothing else.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst
}

proc snake {cells strip_height} {
  set placed [lsort -integer -index 1 [lmap inst $cells { centre $inst }]]
  set low [lindex $placed 0 1]
  set strips {}
  foreach cell $placed {
    dict lappend strips [expr {([lindex $cell 1] - $low) / $strip_height}] $cell
  }
  set order {}
  set count 0
  foreach strip [lsort -integer [dict keys $strips]] {
    set direction [expr {$count % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap cell [lsort -integer -index 0 $direction [dict get $strips $strip]] { lindex $cell 2 }]
    incr count
  }
  return $order
}

proc with_second_stages {order} {
  set seconds {}
  foreach inst $order {
    if {[regexp {^(.*_sync)\.stage2} [$inst getName] -> sync]} {
      dict set seconds $sync $inst
    }
  }
  set result {}
  foreach inst $order {
    set name [$inst getName]
    if {[regexp {_sync\.stage2} $name]} continue
    lappend result $inst
    if {[regexp {^(.*_sync)\.stage1} $name -> sync]} {
      if {![dict exists $seconds $sync]} {
        error "$name has no second stage on its chain"
      }
      lappend result [dict get $seconds $sync]
    }
  }
  return $result
}

set strip_height [expr {round($scan_strip_height * $dbu)}]
foreach {port chain} {clk_dsp 8 pclk 9} {
  set order [with_second_stages [snake [dict get $domains $port] $strip_height]]
  if {[llength $order] != [llength [dict get $domains $port]]} {
    error "chain $chain lost flops while pairing synchronizer stages"
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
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

  # The scan output is driven by a buffer from a tie in the netlist; that buffer takes the chain's last flop.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set drivers [lmap iterm [$out_net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by one buffer"
  }
  set input [[lindex $drivers 0] findITerm A]
  $input disconnect
  $input connect $net
  puts [format "Chain %d: %d %s flops, %.0f um between flops" $chain [llength $order] $port \
    [expr {double($wire) / $dbu}]]
}

# CHAIN CHECK
# Each chain is traced from its scan input, through buffers and inverters, from one scan flop's SI to the next, and
# must end at its own scan output. Every scan flop must lie on exactly one chain.
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set chained 0
foreach chain {8 9} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "the chain from scan_in\[$chain\] splits or stops after $length flops"
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {[$next getName] ne "scan_out\[$chain\]"} {
    error "the chain from scan_in\[$chain\] ends at [$next getName]"
  }
  puts "Traced scan_in\[$chain\] to scan_out\[$chain\] through $length flops"
  incr chained $length
}
if {$chained != [llength $flops]} {
  error "$chained of [llength $flops] scan flops lie on the chains"
}

source flow/common/save.tcl
