.PHONY: top-synth top-floorplan top-pins top-pdn top-place top-checks top-clean

# TOP
TOP := build/isabela_cpr
TOP_SDC := constraints/isabela_cpr.func.sdc
TOP_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/isabela_cpr.json"))["files"]))')
TOP_STAMPS := $(TOP)/stamps

# The tile is a black box in synthesis and a macro in layout, by its abstract and, once written, its Liberty views.
TOP_TILE_LEF ?= build/cpr_tile/abstract/cpr_tile.lef
TOP_TILE_LIBS ?=

# SYNTHESIS
top-synth: $(TOP)/synth/isabela_cpr.v

$(TOP_STAMPS)/synth.sha1: $(TOP_FILES) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_LIBS) FORCE
	@test -n "$(TOP_FILES)" || { echo "no RTL files for isabela_cpr in designs/isabela_cpr.json"; exit 1; }
	$(call stamp,$(VT))

$(TOP)/synth/isabela_cpr.v: $(TOP_STAMPS)/synth.sha1
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth $(TOP)/logs
	SYNTH_BLACKBOXES=cpr_tile SYNTH_MACRO_LIBS='$(TOP_TILE_LIBS)' \
	  $(call synthesize,isabela_cpr,$(TOP_FILES),$(TOP_SDC),$@,$(TOP)/synth/stages,$(TOP)/logs/synth.log)

# LAYOUT
TOP_COMMON := flow/isabela_cpr/setup.tcl flow/isabela_cpr/settings.tcl flow/common/save.tcl $(TOP_SDC) \
  $(TOP_TILE_LEF) $(TOP_TILE_LIBS)
TOP_ENV = FLOW_DESIGN=isabela_cpr FLOW_VT='$(VT)' FLOW_SDC=$(TOP_SDC) FLOW_MACRO_LEFS='$(TOP_TILE_LEF)' \
  FLOW_MACRO_LIBS='$(TOP_TILE_LIBS)' FLOW_REPORTS=$(TOP)/reports

top-floorplan: $(TOP)/3_pdn.odb
top-pins: $(TOP)/2_pins.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb

$(TOP_STAMPS)/1_floorplan.sha1: $(TOP)/synth/isabela_cpr.v flow/isabela_cpr/floorplan.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(VT))

$(TOP)/1_floorplan.odb: $(TOP_STAMPS)/1_floorplan.sha1
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) FLOW_NETLIST=$(TOP)/synth/isabela_cpr.v FLOW_OUTPUT=$(TOP)/1_floorplan \
	  $(call place_and_route,flow/isabela_cpr/floorplan.tcl,$(TOP)/logs/1_floorplan.log)

# $(call top_stage,STAGE,PREVIOUS,SCRIPT)
define top_stage
$(TOP_STAMPS)/$(1).sha1: $(TOP)/$(2).odb $(3) $(TOP_COMMON) FORCE
	$$(call stamp,$$(VT))

$(TOP)/$(1).odb: $(TOP_STAMPS)/$(1).sha1
	$$(TOP_ENV) FLOW_INPUT=$(TOP)/$(2).odb FLOW_OUTPUT=$(TOP)/$(1) \
	  $$(call place_and_route,$(3),$(TOP)/logs/$(1).log)
endef

$(eval $(call top_stage,2_pins,1_floorplan,flow/isabela_cpr/pins.tcl))
$(eval $(call top_stage,3_pdn,2_pins,flow/isabela_cpr/pdn.tcl))
$(eval $(call top_stage,4_place,3_pdn,flow/isabela_cpr/place.tcl))

# CHECKS
# Tile-to-tile nets straight across their channels, and no logic in the channels, on the placed layout.
OPENROAD ?= openroad
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) $(TOP_TILE_LEF)

top-checks: $(TOP)/checks/passed

$(TOP_STAMPS)/checks.sha1: $(TOP)/4_place.odb signoff/scripts/pin_alignment.tcl signoff/scripts/channel_cells.tcl \
  $(TOP_TILE_LEF) FORCE
	$(call stamp,$(VT))

$(TOP)/checks/passed: $(TOP_STAMPS)/checks.sha1
	rm -f $@ && mkdir -p $(TOP)/checks
	for check in pin_alignment channel_cells; do \
	  LAYOUT_DEF=$(TOP)/4_place.def LAYOUT_LEFS='$(TOP_LEFS)' \
	    $(OPENROAD) -no_init -no_splash -exit signoff/scripts/$$check.tcl > $(TOP)/checks/$$check.log 2>&1; \
	  status=$$?; grep -v '^\[\|^read ' $(TOP)/checks/$$check.log > $(TOP)/checks/$$check.rpt; \
	  tail -1 $(TOP)/checks/$$check.rpt; test $$status -eq 0 || exit 1; \
	done
	touch $@

top-clean:
	rm -rf $(TOP)/synth $(TOP)/stamps $(TOP)/logs $(TOP)/reports $(TOP)/checks $(TOP)/[0-9]_*
