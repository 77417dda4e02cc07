# CHAIN CHECK
# Each chain is traced from its scan input, through buffers and inverters, from one scan flop's SI to the next, and
# must end at its own scan output. Every scan flop must lie on exactly one chain.

# The scan inputs and scan outputs that a net reaches through buffers and inverters.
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

set block [ord::get_db_block]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set chained 0
foreach port [get_ports scan_in*] {
  set scan_in [get_full_name $port]
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "the chain from $scan_in splits or stops after $length flops"
    }
    lassign [lindex $next 0] kind next
    if {$kind eq "port"} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {[$next getName] ne [string map {scan_in scan_out} $scan_in]} {
    error "the chain from $scan_in ends at [$next getName]"
  }
  puts "Traced $scan_in to [$next getName] through $length flops"
  incr chained $length
}
if {$chained != $scan_flops} {
  error "$chained of $scan_flops scan flops lie on the chains"
}
