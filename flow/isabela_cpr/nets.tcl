# TILE NETS
# Nets that join only tile pins and ports: the tile-to-tile nets, the loop-backs at both ends and, until they get
# their port buffers, the symbols, the phases and the tile chains. The tile-to-tile nets take no cells, since the
# channels hold none. The loop-backs turn back beside the end tiles, over several microns, and get repeaters in the
# control and tie rows. A net between neighbours runs straight across its channel on the layer of its pins.
set tile_nets {}
set loop_nets {}
set neighbour_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set tiles {}
  set cells 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend tiles [[$iterm getInst] getName]
    } else {
      incr cells
    }
  }
  if {![llength $tiles] || $cells} continue
  set ends [llength [lsort -unique $tiles]]
  if {$ends == 1 && [llength $tiles] > 1 && ![llength [$net getBTerms]]} {
    lappend loop_nets $net
    continue
  }
  lappend tile_nets $net
  if {$ends == 2 && ![llength [$net getBTerms]]} {
    lappend neighbour_nets $net
  }
}
if {![info exists ::env(FLOW_TREE_BUILT)]} {
  foreach net $tile_nets {
    $net setDoNotTouch 1
  }
}
foreach net $neighbour_nets {
  route_net_on_layers [$net getName] $pin_layer_ew
}

# TRUNK
# The top tree's trunk runs on M6 and M7 above the tiles; the routing layers of a net are not kept in the database.
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_(root|l[123]_\d+|control_tap)_out$} [$net getName]]} {
    route_net_on_layers [$net getName] $trunk_layers
  }
}

# Hold at a tile pin on a tile net is met inside the tiles, by their budgets; the top cannot add to those nets. The
# repairs of the top leave such ends out, in their own session only.
proc leave_tile_hold_out {} {
  set ends {}
  foreach net $::tile_nets {
    if {![$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ends [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set_false_path -hold -to [get_pins $ends]
}

# The hold of dr_* at the derotator is met by delay cells on each output, put in where its own buffers begin: right
# behind the tile's pin for a phase, ahead of the port buffer for dr_valid. For the phases they legalize into the
# band below the tile. The general hold repair leaves the phases alone, and setup repair would take the cells out
# again, so they are kept. The way of an output runs back from its port through buffers that drive nothing else.
proc output_way {port} {
  set nets {}
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  while 1 {
    set nets [linsert $nets 0 $net]
    set driver [lindex [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return $nets
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getITerms]] != 2} {
      return $nets
    }
    set net $input
  }
}

proc repair_output_hold {cell margin} {
  set cells [lmap inst [[ord::get_db_block] getInsts] {
    expr {[regexp {^(output_hold|port_dr)} [$inst getName]] ? $inst : [continue]}
  }]
  foreach inst $cells {
    $inst setDoNotTouch 0
  }
  set changed {}
  foreach port [get_ports {dr_valid dr_phase*}] {
    set first [lindex [output_way $port] 0]
    while {[get_property $port slack_min] < $margin} {
      if {[get_property $port slack_max] < 2 * $margin} {
        puts "Output hold: [get_full_name $port] keeps its hold miss, which setup has no room to mend"
        break
      }
      lappend cells [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net [$first getName] \
        -buffer_name output_hold -net_name output_hold]]
      lappend changed $port
    }
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  puts "Output hold: [llength $changed] delay cells"
  concat {*}[lmap port [lsort -unique $changed] { output_way $port }]
}
