include = "signoff/isabela_cpr.limits.toml"

[[goal]]
figure = "power_mw"
max = 262
