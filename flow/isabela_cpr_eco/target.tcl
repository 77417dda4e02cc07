source flow/isabela_cpr/setup.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN CELLS
# The patched netlist gets the scan cells of the released layout: every DFFHQN becomes the SDFH of its drive, with
# its enable on scan_en, and keeps its name and nets.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive library]} continue
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFH${drive}_$library] $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  dict set flops $name $inst
}
puts "Scan cells: [dict size $flops]"

# CLOCK DOMAINS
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

# CHAINS
# Each chain keeps the released order of the flops that remain. New flops of the chain's clock follow its last
# flop, by name, ahead of the scan output.
set released {8 {} 9 {}}
set file [open $::env(FLOW_CHAINS)]
foreach line [split [string trim [read $file]] \n] {
  regexp {^(\d+) (.*)$} $line -> chain name
  dict lappend released $chain $name
}
close $file

set chained {}
foreach {port chain} {clk_dsp 8 pclk 9} {
  set order {}
  foreach name [dict get $released $chain] {
    if {[dict exists $flops $name]} {
      lappend order $name
      dict set chained $name $chain
    }
  }
  set kept [llength $order]
  foreach name [lsort -dictionary [dict keys $flops]] {
    if {[dict exists $chained $name]} continue
    if {[clock_port [[[dict get $flops $name] findITerm CLK] getNet]] ne $port} continue
    lappend order $name
    dict set chained $name $chain
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach name $order {
    set inst [dict get $flops $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan]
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
  puts [format "Chain %d: %d released flops and %d new" $chain $kept [expr {[llength $order] - $kept}]]
}
if {[dict size $chained] != [dict size $flops]} {
  error "[expr {[dict size $flops] - [dict size $chained]}] scan cells are on no chain"
}

write_verilog $::env(FLOW_OUTPUT)
