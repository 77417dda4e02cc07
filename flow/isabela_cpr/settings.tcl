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
# tile-to-tile nets need free across the channels, so no grid via is let into the band of the tiles' side pins.
set rail_straps {M3 0.09 0.072 4.32 1.08}
set mesh_straps {
  {M6 0.288 0.096 5.4 1.08}
  {M7 0.544 0.192 10.8 2.16}
  {M8 1.6 1.0 21.6 4.32}
  {M9 1.6 1.0 43.2 8.64}
}
set band_margin 0.5

# PLACEMENT
set place_density 0.6
