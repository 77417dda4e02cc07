# Repair may spend up to 20% of area for 1% of the period: the tile's area is set by its outline, not by its cells.
set_opt_config -area_per_period 20
