# FLOORPLAN
set utilization 0.54
set height_per_width 3.0
set core_margin 1.08

# The core of release 1.0, in sites and rows, which later releases keep.
set released_core {843 506}
set tap_distance 25

# PINS
# East and west pins take every third M4 track; north and south pins every third M5 track, or every second
# where the band would not fit the width.
set side_pin_step 3
set end_pin_steps {3 2}

# GRID
# M5 straps are the tile's supply pins. Pins on the north and south edges keep this clearance from them.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.88
set strap_offset 1.2
set strap_clearance 0.06

# SCAN
set scan_strip_height 4.0

# PLACEMENT
set place_density 0.68

# CLOCK TREE
# The tree may take 250 ps from the clock pin to any flop at SS and 40 ps of skew; the builder is held to less,
# because routing adds to both.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 25
set clock_max_slew 40

# REPAIR
# Hold inside the tile is kept 8 ps clear, because flat timing with the top reads it a few ps worse.
set setup_margin 5
set hold_margin 8

# RELEASE 1.2
# Later releases keep the released outline. Release 1.2 keeps paths between the tile's own registers 15 ps clear of
# hold, because flat timing reads paths between two clock gates about 7 ps worse than the tile's own view. On the
# extracted wires it gives smaller delay cells to ports whose setup is under 10 ps and sets back to LVT each SLVT
# cell whose paths keep 20 ps, and its slot bus feedthroughs get larger buffers for their 60 ps pin to pin.
set release [expr {[info exists ::env(FLOW_RELEASE)] ? $::env(FLOW_RELEASE) : "1.0"}]
set keep_outline [expr {$release ne "1.0"}]
set internal_hold_margin $hold_margin
set trim_setup_target 0
set recovery_margin 0
set slot_feedthrough_cells {}
if {$release in {1.2 1.3}} {
  set slot_feedthrough_cells {BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
  set internal_hold_margin 15
  set trim_setup_target 10
  set recovery_margin 20
}

# RELEASE 1.3
# Release 1.3 times its outputs as sign-off does (flow/common/port_reference.tcl), so the threshold recovery no
# longer answers a misreading of the ports. It stays for power: it sets back the SLVT cells that repair swapped on
# estimated wires and that keep 20 ps on the extracted ones, against a tile goal of 17.5 mW that leaves 4% for the
# speed. Repair at 888 ps takes about a third of the cells to SLVT ahead of the recovery, so the stages before it may
# reach 40%. On the extracted wires setup is repaired to 5 ps rather than 0, since flat timing reads paths inside the
# tile a few ps worse than the tile's own sign-off. The hold trim also takes the hold cells in front of an output's
# own buffer, where hold repair pads register-to-output paths past their setup.
set extracted_setup_margin 0
set slvt_interim_limit 0.32
set trim_port_buffers 0
if {$release eq "1.3"} {
  set extracted_setup_margin 5
  set slvt_interim_limit 0.40
  set trim_port_buffers 1
}

# ROUTING
set route_adjustment 0.25
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
