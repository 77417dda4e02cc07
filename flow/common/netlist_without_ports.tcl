source flow/common/setup.tcl

# The ports of FLOW_DROP_PORTS leave the netlist, and their nets stay as wires.
set block [ord::get_db_block]
foreach port [get_ports $::env(FLOW_DROP_PORTS)] {
  odb::dbBTerm_destroy [$block findBTerm [get_full_name $port]]
}
write_verilog -remove_cells {TAPCELL*} $::env(FLOW_OUTPUT)
