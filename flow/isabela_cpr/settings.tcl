# FLOORPLAN
# Widths are rounded to the common grid of sites and M5 tracks, heights to that of rows and M4 tracks, so that
# every tile sits on the placement grid with its pins on the top's tracks.
set control_width 24.0
set channel_width 10.0
set tie_width 8.0
set core_margin 2.0
set tile_clearance 2.0
set tile_row_gap 0.1
set tap_distance 25

# PINS
set side_pin_step 4
set pin_layer_ns M5
set pin_layer_ew M4
set clock_pin_layer M7

# GRID
# Rows in the control, the channels and the tie rows hang on M3 straps. M3 meets the mesh through M4, which the
# tile-to-tile nets need free across the channels, so no grid via is let into the band of the tiles' side pins,
# nor within edge_clearance of a tile.
set rail_straps {M3 0.09 0.072 4.32 1.08}
# Each tile draws about 25 mA, which the IR check of the sign-off takes at the middle of the tile's height, so
# the drop lies in the few M6 straps and cuts there and in the M7 straps above them. M7 carries it in straps at four
# times the first pitch, since the rule deck allows no M7 wire over 0.64 um across. M6 stays at 0.416 um, because the
# via stacks from the M3 rail straps take M4 pads as tall as the M6 strap, and M4 may be at most 0.48 um tall.
set mesh_straps {
  {M6 0.416 0.096 5.4 1.08}
  {M7 0.544 0.192 2.7 2.16}
  {M8 2.0 1.0 10.8 4.32}
  {M9 2.0 1.0 43.2 8.64}
}
set band_margin 0.5
set edge_clearance 0.3

# SCAN
set scan_strip_height 4.0

# PLACEMENT AND REPAIR
set place_density 0.6
set port_buffer BUFx4_ASAP7_75t_L
set setup_margin 10
set hold_margin 5

# CLOCK
# Cells of the top tree: the entry from the port, the levels from the root down to the leaves, which drive one tile
# each, and the control's branch, its tap on the trunk and its last cell, which also balances it. The tiles'
# insertion is read from their views at the slew of index 3 (20 ps).
set entry_cell BUFx12f_ASAP7_75t_L
set trunk_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set leaf_cell BUFx4_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L
set branch_cell BUFx12f_ASAP7_75t_L
set trunk_layers M6-M7
set balance_step 15
set tile_slew_index 3
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set control_max_skew 20
set clock_max_slew 50

# The hold cells of dr_*, and the hold they keep in hand at the fast corner, by the estimates and again on the
# extracted wires. A session of one corner picks another reference register than one of two, with up to 10 ps less
# credit for the clock path that it shares with dr_valid's.
set output_hold_cell HB1xp67_ASAP7_75t_L
set output_hold_margin 15

# RELEASE 1.2
# Release 1.2 gives the symbols the smallest port buffer, since the tile's own input buffer stands a few um below
# it, and gives each half of the row a root buffer of its own, so that both halves reach their level-1 buffers
# together. Its control is placed inside the control region.
set release [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : "1.0"}]
set symbol_buffer $port_buffer
set split_root 0
set control_region 0
if {$release in {1.2 1.3}} {
  set symbol_buffer BUFx2_ASAP7_75t_L
  set split_root 1
  set control_region 1
}

# RELEASE 1.3
# Release 1.3 delays the whole tree at its entry, so that the phases need fewer hold cells to the derotator's clock
# at 595 ps. Buffers go in behind the entry buffer until the latest register of the block, the tiles' by their views'
# longest way, would pass entry_target at SS, late arrival with its derate. The target leaves 20 ps of the 595 ps cap
# for the routed wires. Its control's branch leaves the trunk ahead of the roots, so that the control's registers,
# which came out about 33 ps later than the tiles' at level 1, can be balanced to the tiles from below. Hold is
# repaired to 16 ps: flat timing takes the inputs' reference register among all the block's registers, whose mean at
# FF lies about 7 ps before the control's, and read eq_valid's hold about 10 ps worse than the flow. For the same
# reason, and the shorter clock path that dr_valid's register shares with that reference, flat timing read dr_valid's
# hold 15 ps worse than the flow, so the outputs keep 25 ps of hold in the flow.
set entry_delay_cell ""
set entry_target 575
set control_from_entry 0
if {$release eq "1.3"} {
  set entry_delay_cell BUFx4_ASAP7_75t_L
  set control_from_entry 1
  set hold_margin 16
  set output_hold_margin 25
}

# ROUTING AND FILL
set route_adjustment 0.3
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
