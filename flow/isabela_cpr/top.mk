.PHONY: top-synth top-floorplan top-pins top-pdn top-scan top-place top-cts top-route top-final top-reports top-checks \
  top-early top-tile-views top-clean

# TOP
TOP := build/isabela_cpr
TOP_SDC := constraints/isabela_cpr.func.sdc
TOP_SHIFT_SDC := constraints/isabela_cpr.shift.sdc
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/isabela_cpr.json"))["files"]))')
TOP_STAMPS := $(TOP)/stamps

# TILE VIEWS
# The tile is a black box in synthesis and a macro in layout. Its routed abstract, GDS and views are used once
# they exist; until then the top takes the placed tile's abstract and views written here from a stand-in tree.
# The tile's files are hashed into the stamps rather than made prerequisites, so that no top target rebuilds the
# tile.
TOP_TILE_LEF ?= build/cpr_tile/abstract/cpr_tile.lef
TOP_TILE_GDS ?= build/cpr_tile/final.gds
TOP_TILE_VIEWS ?= $(if $(wildcard build/cpr_tile/views/cpr_tile_SS.lib),build/cpr_tile/views,$(TOP)/tile_views)
TOP_TILE_HASH = $(shell cat $(TOP_TILE_LEF) $(wildcard $(TOP_TILE_VIEWS)/cpr_tile_*.lib) | sha1sum | cut -c1-16)

top-tile-views: $(foreach corner,SS TT FF,$(TOP)/tile_views/cpr_tile_$(corner).lib)

$(TOP)/tile_views/tree.odb: build/cpr_tile/5_place.def flow/isabela_cpr/tile_tree.tcl
	mkdir -p $(TOP)/tile_views $(TOP)/logs
	$(FLOW_ENV) FLOW_INPUT=build/cpr_tile/5_place.odb FLOW_OUTPUT=$(TOP)/tile_views/tree \
	  $(call place_and_route,flow/isabela_cpr/tile_tree.tcl,$(TOP)/logs/tile_tree.log)

$(TOP)/tile_views/cpr_tile_%.lib: $(TOP)/tile_views/tree.odb flow/isabela_cpr/tile_views.tcl $(TILE_SDC)
	$(FLOW_ENV) FLOW_CORNER=$* FLOW_INPUT=$< FLOW_OUTPUT=$@ \
	  $(call place_and_route,flow/isabela_cpr/tile_views.tcl,$(TOP)/logs/tile_view_$*.log)

# SYNTHESIS
top-synth: $(TOP)/synth/isabela_cpr.v

$(TOP_STAMPS)/synth.sha1: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl FORCE
	@test -n "$(TOP_FILES)" || { echo "no RTL files for isabela_cpr in designs/isabela_cpr.json"; exit 1; }
	$(call stamp,$(VT) $(TOP_TILE_HASH))

$(TOP)/synth/isabela_cpr.v: $(TOP_STAMPS)/synth.sha1
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth $(TOP)/logs
	SYNTH_BLACKBOXES=cpr_tile SYNTH_MACRO_LIBS='$(TOP_TILE_VIEWS)/cpr_tile_SS.lib' \
	  $(call synthesize,isabela_cpr,$(TOP_FILES),$(TOP_SDC),$@,$(TOP)/synth/stages,$(TOP)/logs/synth.log)

# LAYOUT
# Stages up to placement time setup at SS alone. From the clock tree on, setup is repaired at SS and hold at FF,
# both loaded.
TOP_COMMON := flow/isabela_cpr/setup.tcl flow/isabela_cpr/settings.tcl flow/isabela_cpr/nets.tcl \
  flow/isabela_cpr/clock_report.tcl flow/common/save.tcl tools/pnr_commands.tcl tools/pnr_settings.tcl $(TOP_SDC)
TOP_ENV = FLOW_DESIGN=isabela_cpr FLOW_VT='$(VT)' FLOW_SDC=$(TOP_SDC) FLOW_MACRO_LEFS='$(TOP_TILE_LEF)' \
  FLOW_TILE_VIEWS=$(TOP_TILE_VIEWS) FLOW_REPORTS=$(TOP)/reports
TOP_TWO_CORNERS := FLOW_CORNERS="SS FF"
TOP_BUILT_TREE := $(TOP_TWO_CORNERS) FLOW_TREE_BUILT=1

top-floorplan: $(TOP)/3_pdn.odb
top-pins: $(TOP)/2_pins.odb
top-pdn: $(TOP)/3_pdn.odb
top-scan: $(TOP)/4_scan.odb
top-place: $(TOP)/5_place.odb
top-cts: $(TOP)/6_cts.odb
top-route: $(TOP)/7_route.odb
top-final: $(TOP)/final.odb $(TOP)/final.gds top-reports top-checks

$(TOP_STAMPS)/1_floorplan.sha1: $(TOP)/synth/isabela_cpr.v flow/isabela_cpr/floorplan.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH) $(FLOW_RELEASE))

$(TOP)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sha1
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) FLOW_NETLIST=$(TOP)/synth/isabela_cpr.v FLOW_OUTPUT=$(TOP)/1_floorplan \
	  $(call place_and_route,flow/isabela_cpr/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

# $(call top_stage,STAGE,PREVIOUS,SCRIPT[,SETTINGS]); SETTINGS are more FLOW_ variables for the stage.
define top_stage
$(TOP_STAMPS)/$(1).sha1: $(TOP)/$(2).odb $(3) $(TOP_COMMON) FORCE
	$$(call stamp,$$(VT) $$(TOP_TILE_HASH) $$(FLOW_RELEASE) $(4))

$(TOP)/$(1).odb: $(TOP_STAMPS)/$(1).sha1
	$$(TOP_ENV) $(4) FLOW_INPUT=$(TOP)/$(2).odb FLOW_OUTPUT=$(TOP)/$(1) \
	  $$(call place_and_route,$(3),$(TOP)/logs/$(1).log)
endef

$(eval $(call top_stage,2_pins,1_floorplan,flow/isabela_cpr/pins.tcl))
$(eval $(call top_stage,3_pdn,2_pins,flow/isabela_cpr/pdn.tcl))
$(eval $(call top_stage,4_scan,3_pdn,flow/isabela_cpr/scan.tcl))
$(eval $(call top_stage,5_place,4_scan,flow/isabela_cpr/place.tcl))
$(eval $(call top_stage,6_cts,5_place,flow/isabela_cpr/clock.tcl,$(TOP_TWO_CORNERS)))
$(eval $(call top_stage,7_route,6_cts,flow/isabela_cpr/route.tcl,$(TOP_BUILT_TREE)))
$(eval $(call top_stage,final,7_route,flow/isabela_cpr/final.tcl,$(TOP_BUILT_TREE)))

# REPORTS
# Each corner is timed in a session of its own on the final extraction.
top-reports: $(foreach corner,SS TT FF,$(TOP)/reports/final_$(corner).done)

$(TOP)/reports/final_%.done: $(TOP)/final.odb flow/isabela_cpr/report.tcl
	$(TOP_ENV) FLOW_CORNERS=$* FLOW_TREE_BUILT=1 FLOW_INPUT=$(TOP)/final.odb FLOW_SPEF=$(TOP)/final.spef \
	  $(call place_and_route,flow/isabela_cpr/report.tcl,$(TOP)/logs/report_$*.log)
	grep '^$* ' $(TOP)/logs/report_$*.log > $@

# GDS
# The kit's cells and the tile's own GDS replace their LEF views in the stream of the final DEF.
TOP_KIT_GDS = $(foreach vt,$(VT),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(TOP_TILE_LEF)

$(TOP_STAMPS)/gds.sha1: $(TOP)/final.odb flow/common/gds.py FORCE
	$(call stamp,$(TOP_KIT_GDS) $(TOP_LEFS) $(shell sha1sum < $(TOP_TILE_GDS) 2>/dev/null))

$(TOP)/final.gds: $(TOP_STAMPS)/gds.sha1
	@test -f $(TOP_TILE_GDS) || { echo "no tile GDS at $(TOP_TILE_GDS)"; exit 1; }
	GDS_DEF=$(TOP)/final.def GDS_LEFS='$(TOP_LEFS)' GDS_CELLS='$(TOP_KIT_GDS) $(TOP_TILE_GDS)' \
	  GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt GDS_OUTPUT=$@ \
	  $(TIMED) $(TOP)/logs/gds.log.time klayout -b -r flow/common/gds.py > $(TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP)/logs/gds.log; exit 1; }

# CHECKS
# Tile-to-tile nets straight across their channels, no logic in the channels and the top tree's figures, on the
# latest layout; the tree needs a routed one.
OPENROAD ?= openroad
TOP_CHECKED ?= $(lastword $(wildcard $(TOP)/5_place.def $(TOP)/6_cts.def $(TOP)/final.def))
TOP_CHECK_LIBS = $(foreach kind,SEQ INVBUF SIMPLE AO OA,$(foreach vt,$(VT),\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))

top-checks: $(TOP)/checks/passed

# A release whose clock plan moves the top tree's budgets names them in TOP_CLOCK_LIMITS.
$(TOP_STAMPS)/checks.sha1: $(TOP_CHECKED) signoff/scripts/pin_alignment.tcl signoff/scripts/channel_cells.tcl \
  signoff/scripts/clock_tree.tcl FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH) $(TOP_CLOCK_LIMITS))

$(TOP)/checks/passed: $(TOP_STAMPS)/checks.sha1
	rm -f $@ && mkdir -p $(TOP)/checks
	for check in pin_alignment channel_cells clock_tree; do \
	  $(if $(TOP_CLOCK_LIMITS),CLOCK_LIMITS='$(TOP_CLOCK_LIMITS)') LAYOUT_DEF=$(TOP_CHECKED) LAYOUT_LEFS='$(TOP_LEFS)' LAYOUT_LIBS='$(TOP_CHECK_LIBS)' \
	    TILE_LIB=$(TOP_TILE_VIEWS)/cpr_tile_SS.lib \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit signoff/scripts/$$check.tcl \
	    > $(TOP)/checks/$$check.log 2>&1; \
	  status=$$?; grep -v '^\[\|^read ' $(TOP)/checks/$$check.log > $(TOP)/checks/$$check.rpt; \
	  tail -1 $(TOP)/checks/$$check.rpt; test $$status -eq 0 || exit 1; \
	done
	touch $@

# EARLY SIGN-OFF
# Constraints and taps on the placed layout, with the tile timed by the views in use.
top-early: $(TOP)/early.log

$(TOP_STAMPS)/early.sha1: $(TOP)/5_place.odb $(TOP_SDC) $(TOP_SHIFT_SDC) signoff/isabela_cpr.toml \
  signoff/isabela_cpr.limits.toml FORCE
	$(call stamp,$(TOP_TILE_HASH))

$(TOP)/early.log: $(TOP_STAMPS)/early.sha1
	signoff run signoff/isabela_cpr.toml --early $(TOP)/5_place.def --out build/signoff/isabela_cpr.early \
	  -D tile_views=$(TOP_TILE_VIEWS) -D tile_lef=$(TOP_TILE_LEF) -j $(THREADS) > $(TOP)/early.out 2>&1; \
	  status=$$?; tail -1 $(TOP)/early.out; exit $$status
	cp $(TOP)/early.out $@

# VIEWS
# The top's abstract, and its Liberty view and SPEF at each corner. Each view is written in a session with its own
# corner alone and the tiles' final views of that corner, from constraints without the driving cells, like the
# tile's.
.PHONY: top-views top-abstract check-views views-clean

TOP_VIEWS := $(TOP)/views
TOP_VIEW_SDC := $(TOP_VIEWS)/isabela_cpr.sdc

top-views: $(TOP)/abstract/isabela_cpr.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/isabela_cpr_$(corner).lib)
top-abstract: $(TOP)/abstract/isabela_cpr.lef

$(TOP_STAMPS)/abstract.sha1: $(TOP)/final.odb flow/isabela_cpr/abstract.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(VT))

$(TOP)/abstract/isabela_cpr.lef: $(TOP_STAMPS)/abstract.sha1
	mkdir -p $(TOP)/abstract
	$(TOP_ENV) FLOW_INPUT=$(TOP)/final.odb FLOW_OUTPUT=$@ \
	  $(call place_and_route,flow/isabela_cpr/abstract.tcl,$(TOP)/logs/abstract.log)

$(TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(TOP_VIEWS)
	grep -v '^ *set_driving_cell' $< > $@

# $(call top_view,CORNER); the corner's SPEF comes out of the same session as its Liberty view, and so does the
# tile's.
define top_view
$(TOP_STAMPS)/view_$(1).sha1: $(TOP)/final.odb $(TOP_VIEW_SDC) $(VIEWS)/cpr_tile_$(1).lib flow/isabela_cpr/view.tcl \
  $(TOP_COMMON) FORCE
	$$(call stamp,$$(VT))

$(TOP_VIEWS)/isabela_cpr_$(1).lib: $(TOP_STAMPS)/view_$(1).sha1
	$$(TOP_ENV) FLOW_TILE_VIEWS=$(VIEWS) FLOW_SDC=$(TOP_VIEW_SDC) FLOW_CORNERS=$(1) FLOW_TREE_BUILT=1 \
	  FLOW_SPEF=$(TOP)/final.spef FLOW_INPUT=$(TOP)/final.odb FLOW_OUTPUT=$(TOP_VIEWS)/isabela_cpr_$(1) \
	  $$(call place_and_route,flow/isabela_cpr/view.tcl,$(TOP)/logs/view_$(1).log)

$(TOP_VIEWS)/isabela_cpr_$(1).spef: $(TOP_VIEWS)/isabela_cpr_$(1).lib ;
$(VIEWS)/cpr_tile_$(1).spef: $(VIEWS)/cpr_tile_$(1).lib ;
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call top_view,$(corner))))

# The final netlists are written by the final stage of each level.
$(TILE)/final.v: $(TILE)/final.odb ;
$(TOP)/final.v: $(TOP)/final.odb ;

# HAND-OFF
# Both levels' views are copied into one folder, which also gets a list of them.
HANDOFF := build/views
HANDOFF_FILES :=

# $(call handoff,FILE,SOURCE,LEVEL,KIND[,CORNER]); $(call handoff_view,LEVEL,CORNER,EXTENSION,KIND) for a file of
# the level's views folder. Each level's files come from its build folder, TILE or TOP.
# A copy is compared with its source on every call, not by date: releases share these rules with other build
# folders, and a restored build folder can hold a copy newer than a source that it no longer matches.
define handoff
HANDOFF_FILES += $(1):$(3):$(4):$(or $(5),-)

$(HANDOFF)/$(1): $(2) FORCE
	@mkdir -p $(HANDOFF)
	@cmp -s $(2) $$@ || { cp $(2) $$@ && echo "$(1): copied from $(2)"; }
endef
level_folder = $(if $(filter cpr_tile,$(1)),$(TILE),$(TOP))
handoff_view = $(call handoff,$(1)_$(2).$(3),$(call level_folder,$(1))/views/$(1)_$(2).$(3),$(1),$(4),$(2))

$(foreach level,cpr_tile isabela_cpr,\
  $(eval $(call handoff,$(level).gds,$(call level_folder,$(level))/final.gds,$(level),gds)) \
  $(eval $(call handoff,$(level).lef,$(call level_folder,$(level))/abstract/$(level).lef,$(level),lef)) \
  $(eval $(call handoff,$(level).v,$(call level_folder,$(level))/final.v,$(level),netlist)) \
  $(foreach mode,func shift,\
    $(eval $(call handoff,$(level).$(mode).sdc,constraints/$(level).$(mode).sdc,$(level),sdc-$(mode)))) \
  $(foreach corner,$(VIEW_CORNERS),\
    $(eval $(call handoff_view,$(level),$(corner),lib,liberty)) \
    $(eval $(call handoff_view,$(level),$(corner),spef,spef))))

views: $(HANDOFF)/contents.txt

$(HANDOFF)/contents.txt: $(foreach file,$(HANDOFF_FILES),$(HANDOFF)/$(firstword $(subst :, ,$(file))))
	{ printf '%-22s %-12s %-10s %-6s %s\n' file level kind corner bytes; \
	  for entry in $(HANDOFF_FILES); do \
	    echo $$entry | { IFS=: read file level kind corner; \
	      printf '%-22s %-12s %-10s %-6s %s\n' $$file $$level $$kind $$corner $$(stat -c %s $(HANDOFF)/$$file); }; \
	  done; } > $@
	cat $@

# VIEW CHECK
# Each hand-off view is read back once: the abstracts and Liberty views of both levels by timing a chip around the
# block, one corner a session, the netlists by linking them with their SPEF, and the list, layouts and netlists
# against the abstracts. An error, a missing file, a report that does not read or a warning other than the kit's
# own (STA-1212) fails it. CHECKED_VIEWS names another folder of views to check.
CHECKED_VIEWS ?= $(HANDOFF)
VIEW_CHECK := build/check_views
VIEW_CHECK_ENV = VIEWS_FOLDER=$(CHECKED_VIEWS) VIEWS_VT='$(LAYOUT_VT)'

# $(call view_session,SCRIPT,LOG,SETTINGS) runs one timing session of the check and prints what it found.
view_session = $(VIEW_CHECK_ENV) $(3) $(OPENROAD) -no_init -no_splash -threads 4 -exit $(1) > $(2) 2>&1 \
  || status=1; grep -v '^\[INFO\|STA-1212' $(2); ! grep -v 'STA-1212' $(2) | grep -q '^\[WARNING\|^\[ERROR' || status=1

check-views:
	rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(call view_session,tests/cases/views/check_timing.tcl,$(VIEW_CHECK)/timing_$$corner.log,VIEWS_CORNER=$$corner \
	    VIEWS_RESULT=$(VIEW_CHECK)/timing_$$corner.txt); \
	done; \
	for level in cpr_tile isabela_cpr; do \
	  $(call view_session,tests/cases/views/check_netlist.tcl,$(VIEW_CHECK)/netlist_$$level.log,VIEWS_LEVEL=$$level); \
	done; \
	$(VIEW_CHECK_ENV) VIEWS_RESULTS=$(VIEW_CHECK) python3 tests/cases/views/check_views.py > $(VIEW_CHECK)/views.log 2>&1 \
	  || status=1; \
	cat $(VIEW_CHECK)/views.log; \
	if [ $$status -ne 0 ]; then echo "check-views: FAILED, logs in $(VIEW_CHECK)"; exit 1; fi
	@echo "check-views: passed"

views-clean:
	rm -rf $(HANDOFF) $(TOP)/abstract $(TOP_VIEWS) $(VIEW_CHECK)

top-clean:
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/checks $(TOP)/tile_views $(TOP)/[0-9]_* \
	  $(TOP)/final.* $(TOP)/early.*
