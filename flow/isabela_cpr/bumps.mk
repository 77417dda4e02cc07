.PHONY: bumps

# BUMPS
# The power sources of the top's sign-off stand on the M9 straps of its grid, which releases 1.1 and 1.2 keep.
bumps: $(TOP)/3_pdn.def flow/isabela_cpr/bumps.py
	for config in isabela_cpr isabela_cpr_eco isabela_cpr_lp; do \
	  python3 flow/isabela_cpr/bumps.py $< signoff/$$config.toml || exit 1; \
	done
