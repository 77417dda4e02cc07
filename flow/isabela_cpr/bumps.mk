.PHONY: bumps

# BUMPS
# The power sources of the top's sign-off stand on the M9 straps of its grid.
bumps: $(TOP)/3_pdn.def flow/isabela_cpr/bumps.py
	python3 flow/isabela_cpr/bumps.py $< signoff/isabela_cpr.toml
