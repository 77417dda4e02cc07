include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all views ci ci-top-function ci-tile signoff record signoff-1.2 record-1.2 signoff-1.1 record-1.1 pictures pin-order tile-equivalence-placed tile-synth tile-floorplan tile-pins tile-pdn tile-scan tile-place tile-cts tile-route tile-final tile-views \
  tile-abstract tile-equivalence tile-early tile-clean FORCE

all: tile-final tile-views tile-equivalence tile-early top-final views

# TILE
TILE := build/cpr_tile
TILE_SDC := constraints/cpr_tile.func.sdc
TILE_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpr_tile.json"))["files"]))' \
  2>/dev/null)
STAMPS := $(TILE)/stamps

# A stage runs again when the content of its inputs changes. Its stamp holds their hash and is rewritten only when
# that changes; a stage that writes a layout is hashed by its DEF.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(1))'; sha1sum $(patsubst %.odb,%.def,$(filter-out FORCE,$^)); } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F:.sha1=): inputs changed"; fi
endef

# SYNTHESIS
tile-synth: $(TILE)/synth/cpr_tile.v

$(STAMPS)/synth.sha1: $(TILE_FILES) $(TILE_SDC) tools/synth.tcl FORCE
	@test -n "$(TILE_FILES)" || { echo "no RTL files for cpr_tile in designs/cpr_tile.json"; exit 1; }
	$(call stamp,$(SYNTH_VT))

$(TILE)/synth/cpr_tile.v: $(STAMPS)/synth.sha1
	rm -rf $(TILE)/synth && mkdir -p $(TILE)/synth $(TILE)/logs
	$(call synthesize,cpr_tile,$(TILE_FILES),$(TILE_SDC),$@,$(TILE)/synth/stages,$(TILE)/logs/synth.log)

# LAYOUT
FLOW_COMMON := flow/common/setup.tcl flow/common/save.tcl flow/cpr_tile/settings.tcl flow/cpr_tile/chains.tcl \
  flow/cpr_tile/scan_enable.tcl flow/cpr_tile/slvt.tcl flow/cpr_tile/feedthroughs.tcl flow/cpr_tile/internal_hold.tcl \
  flow/cpr_tile/hold_trim.tcl flow/cpr_tile/vt_recovery.tcl flow/common/port_reference.tcl tools/pnr_commands.tcl \
  tools/pnr_settings.tcl $(TILE_SDC)
FLOW_ENV = FLOW_DESIGN=cpr_tile FLOW_VT='$(LAYOUT_VT)' FLOW_SDC=$(TILE_SDC) FLOW_REPORTS=$(TILE)/reports

tile-floorplan: $(TILE)/3_pdn.odb
tile-pins: $(TILE)/2_pins.odb
tile-pdn: $(TILE)/3_pdn.odb
tile-scan: $(TILE)/4_scan.odb
tile-place: $(TILE)/5_place.odb

$(STAMPS)/1_floorplan.sha1: $(TILE)/synth/cpr_tile.v flow/cpr_tile/floorplan.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(LAYOUT_VT) $(FLOW_RELEASE))

$(TILE)/1_floorplan.odb: $(STAMPS)/1_floorplan.sha1
	mkdir -p $(TILE)/logs $(TILE)/reports
	$(FLOW_ENV) FLOW_NETLIST=$(TILE)/synth/cpr_tile.v FLOW_OUTPUT=$(TILE)/1_floorplan \
	  $(call place_and_route,flow/cpr_tile/floorplan.tcl,$(TILE)/logs/1_floorplan.log)

# $(call layout_stage,STAGE,PREVIOUS,SCRIPT[,SETTINGS]); SETTINGS are more FLOW_ variables for the stage.
define layout_stage
$(STAMPS)/$(1).sha1: $(TILE)/$(2).odb $(3) $(FLOW_COMMON) FORCE
	$$(call stamp,$$(LAYOUT_VT) $$(FLOW_RELEASE) $(4))

$(TILE)/$(1).odb: $(STAMPS)/$(1).sha1
	$$(FLOW_ENV) $(4) FLOW_INPUT=$(TILE)/$(2).odb FLOW_OUTPUT=$(TILE)/$(1) \
	  $$(call place_and_route,$(3),$(TILE)/logs/$(1).log)
endef

# From the clock tree on, setup is repaired at SS and hold at FF, both loaded.
TWO_CORNERS := FLOW_CORNERS="SS FF"
BUILT_TREE := $(TWO_CORNERS) FLOW_TREE_BUILT=1

tile-cts: $(TILE)/6_cts.odb
tile-route: $(TILE)/7_route.odb
tile-final: $(TILE)/final.odb $(TILE)/final.gds

$(eval $(call layout_stage,2_pins,1_floorplan,flow/cpr_tile/pins.tcl))
$(eval $(call layout_stage,3_pdn,2_pins,flow/cpr_tile/pdn.tcl))
$(eval $(call layout_stage,4_scan,3_pdn,flow/cpr_tile/scan.tcl))
$(eval $(call layout_stage,5_place,4_scan,flow/cpr_tile/place.tcl))
$(eval $(call layout_stage,6_cts,5_place,flow/cpr_tile/cts.tcl,$(TWO_CORNERS)))
$(eval $(call layout_stage,7_route,6_cts,flow/cpr_tile/route.tcl,$(BUILT_TREE)))
$(eval $(call layout_stage,final,7_route,flow/cpr_tile/final.tcl,$(BUILT_TREE)))

# GDS
# The cells' layouts replace their LEF views in the stream of the final DEF.
KIT_GDS = $(foreach vt,$(LAYOUT_VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
KIT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(LAYOUT_VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)

$(STAMPS)/gds.sha1: $(TILE)/final.odb flow/common/gds.py FORCE
	$(call stamp,$(KIT_GDS) $(KIT_LEFS))

$(TILE)/final.gds: $(STAMPS)/gds.sha1
	GDS_DEF=$(TILE)/final.def GDS_LEFS='$(KIT_LEFS)' GDS_CELLS='$(KIT_GDS)' \
	  GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt GDS_OUTPUT=$@ \
	  $(TIMED) $(TILE)/logs/gds.log.time klayout -b -r flow/common/gds.py > $(TILE)/logs/gds.log 2>&1 \
	  || { tail -20 $(TILE)/logs/gds.log; exit 1; }

# VIEWS
# The top places the tile by its abstract and times it by one Liberty view and one SPEF for each corner. Each view
# is written in a session with its own corner alone, from constraints without the driving cells, so that the clock
# port's driver stays out of every arc.
VIEW_CORNERS := SS TT FF
VIEWS := $(TILE)/views
VIEW_SDC := $(VIEWS)/cpr_tile.sdc

tile-views: $(TILE)/abstract/cpr_tile.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/cpr_tile_$(corner).lib)
tile-abstract: $(TILE)/abstract/cpr_tile.lef

$(STAMPS)/abstract.sha1: $(TILE)/final.odb flow/cpr_tile/abstract.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(LAYOUT_VT))

$(TILE)/abstract/cpr_tile.lef: $(STAMPS)/abstract.sha1
	mkdir -p $(TILE)/abstract
	$(FLOW_ENV) FLOW_INPUT=$(TILE)/final.odb FLOW_OUTPUT=$@ \
	  $(call place_and_route,flow/cpr_tile/abstract.tcl,$(TILE)/logs/abstract.log)

$(VIEW_SDC): $(TILE_SDC)
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $< > $@

# $(call view,CORNER)
define view
$(STAMPS)/view_$(1).sha1: $(TILE)/final.odb $(VIEW_SDC) flow/cpr_tile/view.tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$$(LAYOUT_VT))

$(VIEWS)/cpr_tile_$(1).lib: $(STAMPS)/view_$(1).sha1
	$$(FLOW_ENV) FLOW_SDC=$(VIEW_SDC) FLOW_CORNERS=$(1) FLOW_TREE_BUILT=1 FLOW_INPUT=$(TILE)/final.odb \
	  FLOW_OUTPUT=$(VIEWS)/cpr_tile_$(1) $$(call place_and_route,flow/cpr_tile/view.tcl,$(TILE)/logs/view_$(1).log)
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view,$(corner))))

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and the final netlist against the synthesized one with scan
# enable low. The scan outputs are tied low in the RTL and carry the chains in layout, so both netlists lose them.
tile-equivalence: $(TILE)/equivalence/rtl/passed $(TILE)/equivalence/layout/passed

$(STAMPS)/equivalence_rtl.sha1: $(TILE)/synth/cpr_tile.v $(TILE_FILES) tools/tools.mk FORCE
	$(call stamp,$(LAYOUT_VT))

$(TILE)/equivalence/rtl/passed: $(STAMPS)/equivalence_rtl.sha1
	rm -f $@ && mkdir -p $(TILE)/equivalence/rtl/in
	cp $(TILE)/synth/cpr_tile.v $(TILE)/equivalence/rtl/in/netlist.v
	$(call equivalence_to_rtl,cpr_tile,$(TILE_FILES),$(TILE)/equivalence/rtl,$(TILE)/synth/stages,clk_dsp)
	touch $@

$(STAMPS)/equivalence_layout.sha1: $(TILE)/final.odb $(TILE)/synth/cpr_tile.v flow/common/netlist_without_ports.tcl \
  tools/tools.mk FORCE
	$(call stamp,$(LAYOUT_VT))

$(TILE)/equivalence/layout/passed: $(STAMPS)/equivalence_layout.sha1
	rm -f $@ && mkdir -p $(TILE)/equivalence/layout/in
	$(FLOW_ENV) FLOW_NETLIST=$(TILE)/synth/cpr_tile.v FLOW_DROP_PORTS='scan_out*' \
	  FLOW_OUTPUT=$(TILE)/equivalence/layout/in/golden.v \
	  $(call place_and_route,flow/common/netlist_without_ports.tcl,$(TILE)/logs/equivalence_golden.log)
	$(FLOW_ENV) FLOW_INPUT=$(TILE)/final.odb FLOW_DROP_PORTS='scan_out*' \
	  FLOW_OUTPUT=$(TILE)/equivalence/layout/in/netlist.v \
	  $(call place_and_route,flow/common/netlist_without_ports.tcl,$(TILE)/logs/equivalence_netlist.log)
	$(call equivalence_of_netlists,cpr_tile,$(TILE)/equivalence/layout,clk_dsp,scan_en_in=0)
	touch $@

# EARLY SIGN-OFF
tile-early: $(TILE)/early.log

$(STAMPS)/early.sha1: $(TILE)/5_place.odb constraints/cpr_tile.func.sdc constraints/cpr_tile.shift.sdc \
  signoff/cpr_tile.toml signoff/cpr_tile.limits.toml FORCE
	$(call stamp)

$(TILE)/early.log: $(STAMPS)/early.sha1
	signoff run signoff/cpr_tile.toml --early $(TILE)/5_place.def -j $(THREADS) > $(TILE)/early.out 2>&1; \
	  status=$$?; tail -1 $(TILE)/early.out; exit $$status
	cp $(TILE)/early.out $@

tile-clean:
	rm -rf $(TILE)/synth $(TILE)/stamps $(TILE)/logs $(TILE)/reports $(TILE)/equivalence $(TILE)/abstract $(TILE)/views \
	  $(TILE)/[0-9]_* $(TILE)/final.* $(TILE)/early.*

FORCE:

-include flow/isabela_cpr/top.mk
include flow/isabela_cpr/bumps.mk
include flow/isabela_cpr_eco/eco.mk
include flow/isabela_cpr_lp/release.mk
include flow/isabela_cpr_fast/release.mk
include tb/bench.mk

# PROJECT CHECKS
include signoff/scripts/checks.mk
include signoff/scripts/power.mk

# POWER BREAKDOWN
# The sign-off power check's table of a level, by cell class, by unit and by threshold flavour (runs/power_1_2.rst).
BREAKDOWN_REPORT ?= build/signoff/cpr_tile/power/instances.tsv
BREAKDOWN_NETLIST ?= build/cpr_tile/final.v

.PHONY: power-breakdown

power-breakdown:
	python3 flow/common/power_breakdown.py $(BREAKDOWN_REPORT) $(BREAKDOWN_NETLIST)

# PIN ORDER
# The order of the datapath pins for the equalizer and derotator owners, from the routed top level.
pin-order: doc/pin_order.csv

doc/pin_order.csv: $(TOP)/final.def flow/isabela_cpr/pin_order.py
	python3 flow/isabela_cpr/pin_order.py $< $@

# PICTURES
pictures: runs/pictures/cpr_tile.png runs/pictures/isabela_cpr.png runs/pictures/isabela_cpr_small.png

runs/pictures/cpr_tile.png: $(TILE)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=300 -r flow/common/picture.py

runs/pictures/isabela_cpr.png: $(TOP)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=1600 -r flow/common/picture.py

runs/pictures/isabela_cpr_small.png: $(TOP)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=640 -r flow/common/picture.py

# EQUIVALENCE OF THE PLACED TILE
# The continuous integration stops at placement, so it proves the placed netlist against the synthesized one.
tile-equivalence-placed: $(TILE)/equivalence/rtl/passed $(TILE)/equivalence/placed/passed

$(TILE)/equivalence/placed/passed: $(TILE)/5_place.odb $(TILE)/synth/cpr_tile.v flow/common/netlist_without_ports.tcl
	rm -f $@ && mkdir -p $(TILE)/equivalence/placed/in
	$(FLOW_ENV) FLOW_NETLIST=$(TILE)/synth/cpr_tile.v FLOW_DROP_PORTS='scan_out*' \
	  FLOW_OUTPUT=$(TILE)/equivalence/placed/in/golden.v \
	  $(call place_and_route,flow/common/netlist_without_ports.tcl,$(TILE)/logs/equivalence_placed_golden.log)
	$(FLOW_ENV) FLOW_INPUT=$(TILE)/5_place.odb FLOW_DROP_PORTS='scan_out*' \
	  FLOW_OUTPUT=$(TILE)/equivalence/placed/in/netlist.v \
	  $(call place_and_route,flow/common/netlist_without_ports.tcl,$(TILE)/logs/equivalence_placed_netlist.log)
	$(call equivalence_of_netlists,cpr_tile,$(TILE)/equivalence/placed,clk_dsp,scan_en_in=0)
	touch $@

# CONTINUOUS INTEGRATION
# The test command. The status crossing's own bench runs first. Then two chains run side by side with their threads
# pinned. One runs the lock, design, bench, coverage and mutant checks of release 1.0's top, and the lock and design
# checks of the tops of releases 1.1 and 1.2. The other runs the lock, design and bench checks of the tiles of
# releases 1.0 and 1.2, and of release 1.3's tile, the newest, with its coverage and mutants, then that tile's flow
# through placement with its floorplan and scan check, equivalence of the placed tile with the RTL, the early sign-off
# of release 1.3 at both levels (the tile on its placed layout, the top on its synthesized netlist, timed with the new
# tile's own views), and the lock, design and bench checks of release 1.3's top. The top benches of releases 1.1 and
# 1.2 run in signoff-1.1 and signoff-1.2; release 1.3's top bench runs release 1.2's RTL.
SIGNOFF ?= signoff
CI := build/ci
CI_TOP_THREADS ?= 8
CI_TILE_THREADS ?= 6

ci:
	$(SIGNOFF) lock
	$(MAKE) status-cdc
	$(MAKE) eco-sources lp-sources fast-sources
	$(MAKE) -j2 --output-sync=target ci-top-function ci-tile

ci-top-function:
	$(SIGNOFF) run signoff/isabela_cpr.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_THREADS) \
	  --out $(CI)/top
	$(SIGNOFF) run signoff/isabela_cpr_eco.toml --only lock,design -j $(CI_TOP_THREADS) --out $(CI)/eco
	$(SIGNOFF) run signoff/isabela_cpr_lp.toml --only lock,design -j $(CI_TOP_THREADS) --out $(CI)/lp

ci-tile:
	$(SIGNOFF) run signoff/cpr_tile.toml --only lock,design,bench -j $(CI_TILE_THREADS) --out $(CI)/tile
	$(SIGNOFF) run signoff/cpr_tile_lp.toml --only lock,design,bench -j $(CI_TILE_THREADS) --out $(CI)/tile_lp
	$(SIGNOFF) run signoff/cpr_tile_fast.toml --only lock,design,bench,coverage,mutants -j $(CI_TILE_THREADS) \
	  --out $(CI)/tile_fast
	$(FAST_TILE_MAKE) -j1 THREADS=$(CI_TILE_THREADS) tile-place tile-equivalence-placed
	$(MAKE) CHECK_TILE_DEF=$(FAST_TILE)/5_place.def check-outline
	$(SIGNOFF) run signoff/cpr_tile_fast.toml --early $(FAST_TILE)/5_place.def -j $(CI_TILE_THREADS) \
	  --out $(CI)/tile_fast_early
	$(FAST_TILE_MAKE) -j1 THREADS=$(CI_TILE_THREADS) tile-views
	$(FAST_TOP_MAKE) -j1 THREADS=$(CI_TILE_THREADS) top-synth
	$(SIGNOFF) run signoff/isabela_cpr_fast.toml --early $(FAST)/synth/isabela_cpr.v -j $(CI_TILE_THREADS) \
	  --out $(CI)/top_fast_early
	$(SIGNOFF) run signoff/isabela_cpr_fast.toml --only lock,design,bench -j $(CI_TILE_THREADS) --out $(CI)/fast

# SIGN-OFF
# Release 1.3 from a clean checkout: the tile and the top to GDS, then the sign-off command on each under the release
# bars, one run at a time, and the project's own checks on its layouts. The release bars compare the main figures
# with runs/signoff.csv, which make record writes in runs of its own after a change that moves them. Release 1.2
# keeps its own target, signoff-1.2, and releases 1.0 and 1.1 theirs, signoff-1.1.
SIGNOFF_THREADS ?= 14
RECORDED ?= cpr_tile_fast isabela_cpr_fast

signoff: fast-top fast-views
	status=0; \
	for config in cpr_tile_fast isabela_cpr_fast; do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	$(MAKE) fast-checks || status=1; \
	exit $$status

record: fast-top
	for config in $(RECORDED); do \
	  $(SIGNOFF) run signoff/$$config.toml --record -j $(SIGNOFF_THREADS) || exit 1; \
	done

# Release 1.2: both levels to GDS, the sign-off command on each under the release bars and the own checks.
RECORDED_1_2 ?= cpr_tile_lp isabela_cpr_lp

signoff-1.2: lp-top lp-views
	status=0; \
	for config in cpr_tile_lp isabela_cpr_lp; do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	$(MAKE) lp-checks || status=1; \
	exit $$status

record-1.2: lp-top
	for config in $(RECORDED_1_2); do \
	  $(SIGNOFF) run signoff/$$config.toml --record -j $(SIGNOFF_THREADS) || exit 1; \
	done

# Releases 1.0 and 1.1: every level to GDS, release 1.0 and the ECO of release 1.1, the sign-off command on each
# under the release bars and the project's own checks on both tops.
RECORDED_1_1 ?= cpr_tile isabela_cpr isabela_cpr_eco

signoff-1.1: all top-final eco-final eco-views
	status=0; \
	for config in cpr_tile isabela_cpr isabela_cpr_eco; do \
	  $(SIGNOFF) run signoff/$$config.toml --release -j $(SIGNOFF_THREADS) || status=1; \
	done; \
	$(MAKE) -k checks top-checks check-views check-power || status=1; \
	$(MAKE) -k eco-checks || status=1; \
	exit $$status

record-1.1: all top-final eco-final
	for config in $(RECORDED_1_1); do \
	  $(SIGNOFF) run signoff/$$config.toml --record -j $(SIGNOFF_THREADS) || exit 1; \
	done

# BAD INPUTS
# Each of the project's own checks, run once on an input made bad on purpose (make bad-inputs).
include tests/cases/bad_inputs.mk
