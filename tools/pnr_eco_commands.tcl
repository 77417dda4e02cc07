# NETLIST CHANGE
# Has the loaded layout take on the registers, ports and block pins of a new netlist, keeping the cells that still
# serve. New cells are left near their pins, unlegalized. Returns the number of nets whose pins changed.
proc take_netlist {netlist top} {
  update_netlist -top $top $netlist
}
