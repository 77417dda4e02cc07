.PHONY: fast-sources fast-tile fast-tile-place fast-tile-cts fast-top fast-top-place fast-top-cts fast-views \
  fast-checks fast-equivalence fast-pictures

# RELEASE 1.3 SOURCES
# Release 1.3 is release 1.2's RTL, model and bench with the fixes of eco/ applied after release 1.2's patches: the
# held statistics sample with its thresholds, and dr_valid cleared in reset.
FAST_SRC := build/sources_1.3
FAST_PATCHES := $(LP_PATCHES) $(sort $(wildcard eco/fixes_*.patch))
FAST_TILE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpr_tile_fast.json"))["files"]))' \
  2>/dev/null)
FAST_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/isabela_cpr_fast.json"))["files"]))' \
  2>/dev/null)

fast-sources: $(FAST_SRC)/applied

$(FAST_SRC)/applied: $(FAST_PATCHES) designs/cpr_tile_fast.json designs/isabela_cpr_fast.json FORCE
	$(call patched_copy,$(FAST_SRC),$(FAST_PATCHES),$(FAST_FILES) $(FAST_TILE_FILES))

# TILE
# The tile of release 1.3 is synthesized and laid out from its own constraints, inside the released outline.
FAST_TILE := build/cpr_tile_fast
FAST_TILE_SDC := constraints/cpr_tile_fast.func.sdc
FAST_TILE_MAKE = FLOW_RELEASE=1.3 $(MAKE) --no-print-directory TILE=$(FAST_TILE) TILE_FILES='$(FAST_TILE_FILES)' \
  TILE_SDC=$(FAST_TILE_SDC)

fast-tile: fast-sources
	$(FAST_TILE_MAKE) tile-final tile-views tile-equivalence

fast-tile-place: fast-sources
	$(FAST_TILE_MAKE) tile-place

fast-tile-cts: fast-sources
	$(FAST_TILE_MAKE) tile-cts

# TOP
# The top of release 1.3 is built anew with the new tile, at the new period, with a common delay at the clock entry.
FAST := build/isabela_cpr_fast
FAST_TILE_LEF := $(FAST_TILE)/abstract/cpr_tile.lef
FAST_TOP_MAKE = FLOW_RELEASE=1.3 $(MAKE) --no-print-directory TOP=$(FAST) TOP_FILES='$(FAST_FILES)' \
  TOP_SDC=constraints/isabela_cpr_fast.func.sdc TOP_TILE_LEF=$(FAST_TILE_LEF) TOP_TILE_GDS=$(FAST_TILE)/final.gds \
  TOP_TILE_VIEWS=$(FAST_TILE)/views TOP_CLOCK_LIMITS='pin 440 spread 20'

fast-top: fast-tile
	$(FAST_TOP_MAKE) top-final

fast-top-place: fast-tile
	$(FAST_TOP_MAKE) top-place

fast-top-cts: fast-tile
	$(FAST_TOP_MAKE) top-cts

# HAND-OFF VIEWS
FAST_HANDOFF := build/views_1.3

fast-views: fast-top
	$(FAST_TOP_MAKE) TILE=$(FAST_TILE) TILE_FILES='$(FAST_TILE_FILES)' TILE_SDC=$(FAST_TILE_SDC) \
	  HANDOFF=$(FAST_HANDOFF) views

# OWN CHECKS
# The project's own checks on the layouts, netlists, parasitics and views of release 1.3, with its constraints, the
# proof of its top against the RTL, and the sweep of the samples. The block power check reads the top's sign-off
# report, so it runs after that.
FAST_CHECKS := build/checks_1.3
FAST_CHECK_SETTINGS = CHECKS=$(FAST_CHECKS) CHECK_DESIGN=designs/isabela_cpr_fast.json \
  CHECK_FUNC_SDC=constraints/isabela_cpr_fast.func.sdc CHECK_TILE_NETLIST=$(FAST_TILE)/final.v \
  CHECK_TOP_NETLIST=$(FAST)/final.v CHECK_TILE_DEF=$(FAST_TILE)/5_place.def CHECK_TOP_DEF=$(FAST)/final.def \
  CHECK_TOP_PLACED_DEF=$(FAST)/5_place.def CHECK_TILE_LEF=$(FAST_TILE_LEF) CHECK_TOP_SPEF=$(FAST)/final.spef \
  CHECK_TILE_VIEWS=$(FAST_TILE)/views CHECK_RESET_OUTPUT=dr_valid

fast-equivalence: fast-top
	$(MAKE) --no-print-directory ECO_EQUIVALENCE=$(FAST)/equivalence/rtl ECO_EQUIVALENCE_NETLIST=$(FAST)/synth/isabela_cpr.v \
	  ECO_EQUIVALENCE_STAGES=$(FAST)/synth/stages ECO_FILES='$(FAST_FILES)' eco-equivalence-run

fast-checks: fast-sources lp-sources
	status=0; \
	$(MAKE) lp-sample-sweep || status=1; \
	$(MAKE) fast-equivalence || status=1; \
	$(MAKE) -k $(FAST_CHECK_SETTINGS) checks || status=1; \
	$(FAST_TOP_MAKE) top-checks || status=1; \
	$(MAKE) fast-views && $(MAKE) CHECKED_VIEWS=$(FAST_HANDOFF) VIEW_CHECK=$(FAST_CHECKS)/views check-views || status=1; \
	$(MAKE) POWER=$(FAST_CHECKS)/power POWER_DESIGN=designs/isabela_cpr_fast.json POWER_TILE_NETLIST=$(FAST_TILE)/final.v \
	  POWER_TILE_SPEF=$(FAST_TILE)/views/cpr_tile_TT.spef POWER_TILE_LIB=$(FAST_TILE)/views/cpr_tile_TT.lib \
	  POWER_TOP_NETLIST=$(FAST)/final.v POWER_TOP_SPEF=$(FAST)/final.spef POWER_TOP_DEF=$(FAST)/final.def \
	  POWER_TOP_REPORT=build/signoff/isabela_cpr_fast/report.json \
	  POWER_TILE_SDC=$(FAST_TILE_SDC) POWER_TOP_SDC=constraints/isabela_cpr_fast.func.sdc check-power || status=1; \
	exit $$status

# PICTURES
fast-pictures: runs/pictures/cpr_tile_1.3.png runs/pictures/isabela_cpr_1.3.png

runs/pictures/cpr_tile_1.3.png: $(FAST_TILE)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=300 -r flow/common/picture.py

runs/pictures/isabela_cpr_1.3.png: $(FAST)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=1600 -r flow/common/picture.py
