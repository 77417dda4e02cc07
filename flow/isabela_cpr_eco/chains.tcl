source flow/isabela_cpr/setup.tcl
set block [ord::get_db_block]

# CHAIN ORDER
# The control's chains of the released layout are traced from each scan input, through buffers and hold cells, from
# one flop's SI to the next, and written as one flop name a line after the chain's number.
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

set file [open $::env(FLOW_OUTPUT) w]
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
    puts $file "$chain [$next getName]"
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "Chain $chain: $length flops"
}
close $file
