include = "signoff/cpr_tile.limits.toml"

[[goal]]
figure = "power_mw"
max = 16.0
