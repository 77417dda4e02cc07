source flow/isabela_cpr/setup.tcl

# Every layer that the block uses is blocked over its whole outline; only the pins and supply straps stay open.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
