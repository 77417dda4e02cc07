.PHONY: eco-sources eco-synth eco-route eco-final eco-reports

# RELEASE 1.1 SOURCES
# The frozen RTL, model and benches stay as released. The change is a set of patches in eco/, applied in name order
# to a copy of rtl/, model/ and tb/. The copy is made on every call, and its list of file hashes tells the later
# stages whether its content changed.
ECO := build/isabela_cpr_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/hysteresis_*.patch))
ECO_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/isabela_cpr_eco.json"))["files"]))' \
  2>/dev/null)

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) designs/isabela_cpr_eco.json FORCE
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	for file in $(ECO_FILES); do test -f $$file || { echo "missing after the patches: $$file"; exit 1; }; done
	cd $(ECO_SRC) && find rtl model tb -type f | sort | xargs sha1sum > applied

# SYNTHESIS
# The patched top is synthesized as release 1.0's was, with the tile as a black box timed by its view.
ECO_STAMPS := $(ECO)/stamps

eco-synth: $(ECO)/synth/isabela_cpr.v

$(ECO_STAMPS)/synth.sha1: $(ECO_SRC)/applied $(TOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH))

$(ECO)/synth/isabela_cpr.v: $(ECO_STAMPS)/synth.sha1
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/synth $(ECO)/logs
	SYNTH_BLACKBOXES=cpr_tile SYNTH_MACRO_LIBS='$(TOP_TILE_VIEWS)/cpr_tile_SS.lib' \
	  $(call synthesize,isabela_cpr,$(ECO_FILES),$(TOP_SDC),$@,$(ECO)/synth/stages,$(ECO)/logs/synth.log)

# EQUIVALENCE
# The patched top's synthesized netlist is proved against the patched RTL, with the tiles compared at their pins.
# ECO_EQUIVALENCE_NETLIST and ECO_EQUIVALENCE_STAGES name another netlist and its stages to prove.
.PHONY: eco-equivalence eco-equivalence-run

ECO_EQUIVALENCE ?= $(ECO)/equivalence/rtl
ECO_EQUIVALENCE_NETLIST ?= $(ECO)/synth/isabela_cpr.v
ECO_EQUIVALENCE_STAGES ?= $(ECO)/synth/stages

eco-equivalence: $(ECO)/synth/isabela_cpr.v
	$(MAKE) --no-print-directory eco-equivalence-run

eco-equivalence-run:
	rm -rf $(ECO_EQUIVALENCE) && mkdir -p $(ECO_EQUIVALENCE)/in
	cp $(ECO_EQUIVALENCE_NETLIST) $(ECO_EQUIVALENCE)/in/netlist.v
	$(call equivalence_to_rtl,isabela_cpr,$(ECO_FILES),$(ECO_EQUIVALENCE),$(ECO_EQUIVALENCE_STAGES),clk_dsp pclk,cpr_tile)

# LAYOUT
# The ECO starts from the released routed top. Its chains are read from there, the patched netlist gets scan cells
# and those chains with its new flops at their ends, and one stage brings it into the released layout: new cells
# placed in the control, new flops on the released clock trees, repair of the new logic, and routing of the
# touched nets. The released final stage then fills and writes it.
ECO_ENV = $(TOP_ENV) FLOW_REPORTS=$(ECO)/reports

eco-route: $(ECO)/1_eco.odb
eco-final: $(ECO)/final.odb $(ECO)/final.gds eco-reports

$(ECO_STAMPS)/chains.sha1: $(TOP)/final.odb flow/isabela_cpr_eco/chains.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH))

$(ECO)/chains.txt: $(ECO_STAMPS)/chains.sha1
	mkdir -p $(ECO)/logs $(ECO)/reports
	$(ECO_ENV) FLOW_INPUT=$(TOP)/final.odb FLOW_OUTPUT=$@ \
	  $(call place_and_route,flow/isabela_cpr_eco/chains.tcl,$(ECO)/logs/chains.log)

$(ECO_STAMPS)/target.sha1: $(ECO)/synth/isabela_cpr.v $(ECO)/chains.txt flow/isabela_cpr_eco/target.tcl \
  $(TOP_COMMON) FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH))

$(ECO)/target.v: $(ECO_STAMPS)/target.sha1
	$(ECO_ENV) FLOW_NETLIST=$(ECO)/synth/isabela_cpr.v FLOW_CHAINS=$(ECO)/chains.txt FLOW_OUTPUT=$@ \
	  $(call place_and_route,flow/isabela_cpr_eco/target.tcl,$(ECO)/logs/target.log)

$(ECO_STAMPS)/1_eco.sha1: $(TOP)/final.odb $(ECO)/target.v flow/isabela_cpr_eco/eco.tcl tools/pnr_eco_commands.tcl \
  $(TOP_COMMON) FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH) $(TOP_BUILT_TREE))

$(ECO)/1_eco.odb: $(ECO_STAMPS)/1_eco.sha1
	$(ECO_ENV) $(TOP_BUILT_TREE) FLOW_ECO_COMMANDS=tools/pnr_eco_commands.tcl FLOW_INPUT=$(TOP)/final.odb \
	  FLOW_NETLIST=$(ECO)/target.v FLOW_OUTPUT=$(ECO)/1_eco \
	  $(call place_and_route,flow/isabela_cpr_eco/eco.tcl,$(ECO)/logs/1_eco.log)

$(ECO_STAMPS)/final.sha1: $(ECO)/1_eco.odb flow/isabela_cpr/final.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(VT) $(TOP_TILE_HASH) $(TOP_BUILT_TREE))

$(ECO)/final.odb: $(ECO_STAMPS)/final.sha1
	$(ECO_ENV) $(TOP_BUILT_TREE) FLOW_INPUT=$(ECO)/1_eco.odb FLOW_OUTPUT=$(ECO)/final \
	  $(call place_and_route,flow/isabela_cpr/final.tcl,$(ECO)/logs/final.log)

$(ECO)/final.v: $(ECO)/final.odb ;

# GDS
$(ECO_STAMPS)/gds.sha1: $(ECO)/final.odb flow/common/gds.py FORCE
	$(call stamp,$(TOP_KIT_GDS) $(TOP_LEFS) $(shell sha1sum < $(TOP_TILE_GDS) 2>/dev/null))

$(ECO)/final.gds: $(ECO_STAMPS)/gds.sha1
	GDS_DEF=$(ECO)/final.def GDS_LEFS='$(TOP_LEFS)' GDS_CELLS='$(TOP_KIT_GDS) $(TOP_TILE_GDS)' \
	  GDS_TECH=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt GDS_OUTPUT=$@ \
	  $(TIMED) $(ECO)/logs/gds.log.time klayout -b -r flow/common/gds.py > $(ECO)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO)/logs/gds.log; exit 1; }

# REPORTS
eco-reports: $(foreach corner,SS TT FF,$(ECO)/reports/final_$(corner).done)

$(ECO)/reports/final_%.done: $(ECO)/final.odb flow/isabela_cpr/report.tcl
	$(ECO_ENV) FLOW_CORNERS=$* FLOW_TREE_BUILT=1 FLOW_INPUT=$(ECO)/final.odb FLOW_SPEF=$(ECO)/final.spef \
	  $(call place_and_route,flow/isabela_cpr/report.tcl,$(ECO)/logs/report_$*.log)
	grep '^$* ' $(ECO)/logs/report_$*.log > $@

# VIEWS
# The changed top's abstract, and its Liberty view and SPEF at each corner, each corner in a session of its own,
# as for release 1.0. They go with the tile's views into a hand-off folder of release 1.1.
.PHONY: eco-views eco-checks eco-top-checks eco-check-views eco-check-power eco-pictures

ECO_VIEWS := $(ECO)/views
ECO_HANDOFF := build/views_1.1

eco-views: $(ECO_HANDOFF)/contents.txt

$(ECO_STAMPS)/abstract.sha1: $(ECO)/final.odb flow/isabela_cpr/abstract.tcl $(TOP_COMMON) FORCE
	$(call stamp,$(VT))

$(ECO)/abstract/isabela_cpr.lef: $(ECO_STAMPS)/abstract.sha1
	mkdir -p $(ECO)/abstract
	$(ECO_ENV) FLOW_INPUT=$(ECO)/final.odb FLOW_OUTPUT=$@ \
	  $(call place_and_route,flow/isabela_cpr/abstract.tcl,$(ECO)/logs/abstract.log)

# $(call eco_view,CORNER)
define eco_view
$(ECO_STAMPS)/view_$(1).sha1: $(ECO)/final.odb $(TOP_VIEW_SDC) $(VIEWS)/cpr_tile_$(1).lib flow/isabela_cpr/view.tcl \
  $(TOP_COMMON) FORCE
	$$(call stamp,$$(VT))

$(ECO_VIEWS)/isabela_cpr_$(1).lib: $(ECO_STAMPS)/view_$(1).sha1
	mkdir -p $(ECO_VIEWS)
	$$(ECO_ENV) FLOW_TILE_VIEWS=$(VIEWS) FLOW_SDC=$(TOP_VIEW_SDC) FLOW_CORNERS=$(1) FLOW_TREE_BUILT=1 \
	  FLOW_SPEF=$(ECO)/final.spef FLOW_INPUT=$(ECO)/final.odb FLOW_OUTPUT=$(ECO_VIEWS)/isabela_cpr_$(1) \
	  $$(call place_and_route,flow/isabela_cpr/view.tcl,$(ECO)/logs/view_$(1).log)

$(ECO_VIEWS)/isabela_cpr_$(1).spef: $(ECO_VIEWS)/isabela_cpr_$(1).lib ;
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call eco_view,$(corner))))

ECO_HANDOFF_SOURCES = $(foreach file,$(HANDOFF_FILES),$(firstword $(subst :, ,$(file))))

$(ECO_HANDOFF)/contents.txt: $(HANDOFF)/contents.txt $(ECO)/final.gds $(ECO)/abstract/isabela_cpr.lef $(ECO)/final.v \
  $(foreach corner,$(VIEW_CORNERS),$(ECO_VIEWS)/isabela_cpr_$(corner).lib)
	rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp $(addprefix $(HANDOFF)/,$(filter cpr_tile%,$(ECO_HANDOFF_SOURCES))) $(ECO_HANDOFF)/
	cp $(HANDOFF)/isabela_cpr.func.sdc $(HANDOFF)/isabela_cpr.shift.sdc $(ECO_HANDOFF)/
	cp $(ECO)/final.gds $(ECO_HANDOFF)/isabela_cpr.gds
	cp $(ECO)/abstract/isabela_cpr.lef $(ECO_HANDOFF)/isabela_cpr.lef
	cp $(ECO)/final.v $(ECO_HANDOFF)/isabela_cpr.v
	for corner in $(VIEW_CORNERS); do \
	  cp $(ECO_VIEWS)/isabela_cpr_$$corner.lib $(ECO_VIEWS)/isabela_cpr_$$corner.spef $(ECO_HANDOFF)/; \
	done
	sed 1q $(HANDOFF)/contents.txt > $@
	sed 1d $(HANDOFF)/contents.txt | while read -r file level kind corner bytes; do \
	  printf '%-22s %-12s %-10s %-6s %s\n' $$file $$level $$kind $$corner $$(stat -c %s $(ECO_HANDOFF)/$$file); \
	done >> $@
	cat $@

# OWN CHECKS
# The project's own checks of release 1.0 run on the changed top with its netlist, parasitics, layout and views:
# scan shift, four-state reset, Vt mix and flat timing, the top's pin alignment, channel cells and clock tree, the
# views read back and the block power at the workload.
ECO_CHECKS := build/checks_1.1
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_TOP_NETLIST=$(ECO)/final.v CHECK_TOP_SPEF=$(ECO)/final.spef \
  CHECK_DESIGN=designs/isabela_cpr_eco.json

eco-checks: eco-sources
	status=0; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) -k $(ECO_CHECK_SETTINGS) check-scan-top check-reset-x check-vt-mix check-flat-timing || status=1; \
	$(MAKE) eco-top-checks || status=1; \
	$(MAKE) CHECKED_VIEWS=$(ECO_HANDOFF) VIEW_CHECK=$(ECO_CHECKS)/views check-views || status=1; \
	$(MAKE) POWER=$(ECO_CHECKS)/power POWER_DESIGN=designs/isabela_cpr_eco.json POWER_TOP_NETLIST=$(ECO)/final.v \
	  POWER_TOP_SPEF=$(ECO)/final.spef POWER_TOP_DEF=$(ECO)/final.def \
	  POWER_TOP_REPORT=build/signoff/isabela_cpr_eco/report.json check-power || status=1; \
	exit $$status

eco-top-checks: $(ECO)/final.def
	mkdir -p $(ECO_CHECKS)
	status=0; \
	for check in pin_alignment channel_cells clock_tree; do \
	  LAYOUT_DEF=$(ECO)/final.def LAYOUT_LEFS='$(TOP_LEFS)' LAYOUT_LIBS='$(TOP_CHECK_LIBS)' \
	    TILE_LIB=$(TOP_TILE_VIEWS)/cpr_tile_SS.lib \
	    $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit signoff/scripts/$$check.tcl \
	    > $(ECO_CHECKS)/$$check.log 2>&1 || status=1; \
	  grep -v '^\[\|^read ' $(ECO_CHECKS)/$$check.log > $(ECO_CHECKS)/$$check.rpt; \
	  tail -1 $(ECO_CHECKS)/$$check.rpt; \
	done; \
	exit $$status

# PICTURES
# The control region of release 1.1, and the metal in it that differs from release 1.0, where the change lies.
CONTROL_REGION := 0,0,40,147.42

eco-pictures: runs/pictures/isabela_cpr_control_1.1.png runs/pictures/isabela_cpr_control_change.png

runs/pictures/isabela_cpr_control_1.1.png: $(ECO)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=300 -rd region=$(CONTROL_REGION) -r flow/common/picture.py

runs/pictures/isabela_cpr_control_change.png: $(TOP)/final.gds $(ECO)/final.gds flow/common/difference.py
	klayout -zz -rd before=$(TOP)/final.gds -rd after=$(ECO)/final.gds -rd png=$@ -rd width=300 \
	  -rd region=$(CONTROL_REGION) -r flow/common/difference.py
