.PHONY: check-power

# BLOCK POWER
# The sign-off counts a hardened tile by its Liberty view, which states no power. Here the top's workload runs with
# the tiles at gate level, and each tile's power is taken from its own netlist and parasitics with that activity.
POWER ?= build/checks/power
POWER_DESIGN ?= designs/isabela_cpr.json
POWER_THREADS ?= 4
POWER_CORNER ?= TT
POWER_RUN ?= +test=workload +seed=1
POWER_TILE_NETLIST ?= build/cpr_tile/final.v
POWER_TILE_SPEF ?= build/cpr_tile/views/cpr_tile_$(POWER_CORNER).spef
POWER_TILE_LIB ?= build/cpr_tile/views/cpr_tile_$(POWER_CORNER).lib
POWER_TOP_NETLIST ?= build/isabela_cpr/final.v
POWER_TOP_SPEF ?= build/isabela_cpr/final.spef
POWER_TOP_DEF ?= build/isabela_cpr/final.def
POWER_TOP_REPORT ?= build/signoff/isabela_cpr/report.json
POWER_TILE_SDC ?= constraints/cpr_tile.func.sdc
POWER_TOP_SDC ?= constraints/isabela_cpr.func.sdc

# Tile instances at gate level (all when empty), and a SAIF file of an earlier run to use instead of simulating.
POWER_INSTANCES ?=
POWER_ACTIVITY ?=

check-power: THREADS = $(POWER_THREADS)
check-power:
	@mkdir -p $(POWER); \
	{ $(TIMED) $(POWER)/block_power.time python3 signoff/scripts/block_power.py --design $(POWER_DESIGN) \
	  --tile-netlist $(POWER_TILE_NETLIST) --tile-spef $(POWER_TILE_SPEF) --tile-lib $(POWER_TILE_LIB) \
	  --tile-sdc $(POWER_TILE_SDC) --top-netlist $(POWER_TOP_NETLIST) --top-spef $(POWER_TOP_SPEF) \
	  --top-sdc $(POWER_TOP_SDC) --top-def $(POWER_TOP_DEF) --top-report $(POWER_TOP_REPORT) \
	  --run '$(POWER_RUN)' --corner $(POWER_CORNER) --instances '$(POWER_INSTANCES)' --activity '$(POWER_ACTIVITY)' \
	  --threads $(THREADS) --out $(POWER) \
	  --simulate "$(call simulate_activity,{files},{top},{plusargs},{activity},{scope},{from},{log})"; \
	} > $(POWER).log 2>&1; status=$$?; cat $(POWER).log; cat $(POWER)/block_power.time; exit $$status
