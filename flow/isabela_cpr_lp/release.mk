.PHONY: lp-sources

# RELEASE 1.2 SOURCES
# Release 1.2 is release 1.1 with the power patches of eco/ applied after the hysteresis patches, to a copy made as
# for release 1.1.
LP := build/isabela_cpr_lp
LP_SRC := $(LP)/src
LP_PATCHES := $(sort $(wildcard eco/hysteresis_*.patch)) $(sort $(wildcard eco/power_*.patch))
LP_TILE_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpr_tile_lp.json"))["files"]))' \
  2>/dev/null)
LP_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/isabela_cpr_lp.json"))["files"]))' \
  2>/dev/null)

lp-sources: $(LP_SRC)/applied

# $(call patched_copy,FOLDER,PATCHES,FILES) copies the frozen sources to FOLDER, applies PATCHES in order and checks
# that every one of FILES is there.
define patched_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl model tb $(1)/
	for patch in $(2); do \
	  patch -d $(1) -p1 --forward --no-backup-if-mismatch --quiet < $$patch || exit 1; \
	done
	for file in $(3); do test -f $$file || { echo "missing after the patches: $$file"; exit 1; }; done
	cd $(1) && find rtl model tb -type f | sort | xargs sha1sum > applied
endef

$(LP_SRC)/applied: $(LP_PATCHES) designs/cpr_tile_lp.json designs/isabela_cpr_lp.json FORCE
	$(call patched_copy,$(LP_SRC),$(LP_PATCHES),$(LP_FILES) $(LP_TILE_FILES))

# TILE
# The tile of release 1.2 runs the tile's flow and settings from its patched RTL in a folder of its own, inside the
# released outline.
LP_TILE := build/cpr_tile_lp
LP_TILE_MAKE = FLOW_RELEASE=1.2 $(MAKE) --no-print-directory TILE=$(LP_TILE) TILE_FILES='$(LP_TILE_FILES)'

.PHONY: lp-tile lp-tile-place

lp-tile: lp-sources
	$(LP_TILE_MAKE) tile-final tile-views tile-equivalence

lp-tile-place: lp-sources
	$(LP_TILE_MAKE) tile-place

# POWER ESTIMATE
# The flow's estimate of the tile's power at a stage (LP_STAGE, 5_place or 6_cts) at TT, with the activity of the run
# that the tile's sign-off takes for its power, simulated on the placed netlist from the same time on.
LP_STAGE ?= 5_place
LP_ESTIMATE := $(LP_TILE)/estimate
LP_POWER_RUN := +slot=0 +seed=11 +period_ns=0.941
LP_POWER_FROM_PS := 2223112
LP_KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: lp-estimate

lp-estimate: $(LP_ESTIMATE)/activity.saif flow/common/saif_activity.py
	python3 flow/common/saif_activity.py $< cpr_tile_tb/dut > $(LP_ESTIMATE)/activity.tcl
	$(FLOW_ENV) TILE=$(LP_TILE) FLOW_CORNERS=TT $(if $(filter 5_place,$(LP_STAGE)),,FLOW_TREE_BUILT=1) \
	  FLOW_INPUT=$(LP_TILE)/$(LP_STAGE).odb FLOW_ACTIVITY=$(LP_ESTIMATE)/activity.tcl \
	  $(call place_and_route,flow/cpr_tile/power.tcl,$(LP_ESTIMATE)/$(LP_STAGE).log)
	grep -A 12 '^Group' $(LP_ESTIMATE)/$(LP_STAGE).log | tee $(LP_ESTIMATE)/$(LP_STAGE).rpt

$(LP_ESTIMATE)/activity.saif: $(LP_TILE)/5_place.v $(LP_SRC)/applied
	rm -rf $(LP_ESTIMATE) && mkdir -p $(LP_ESTIMATE)
	for flavour in L SL; do \
	  cat $(LP_KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(LP_KIT_MODELS)/empty.v \
	    | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" > $(LP_ESTIMATE)/cells_$$flavour.v; \
	done
	realpath $(LP_ESTIMATE)/cells_L.v $(LP_ESTIMATE)/cells_SL.v $(LP_TILE)/5_place.v \
	  $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/cpr_tile_lp.json"))["bench"]["files"]))') \
	  > $(LP_ESTIMATE)/files.f
	$(call simulate_activity,$(LP_ESTIMATE)/files.f,cpr_tile_tb,$(LP_POWER_RUN),$@,cpr_tile_tb.dut,\
	  $(LP_POWER_FROM_PS),$(LP_ESTIMATE)/simulation.log)

# TOP
# The top of release 1.2 is built anew from release 1.1's RTL with the new tile, by the top's flow in a folder of its
# own, with the settings of release 1.2: smaller symbol buffers, a root for each half of the row and the control
# kept in its region.
LP_TILE_LEF := $(LP_TILE)/abstract/cpr_tile.lef
LP_TOP_MAKE = FLOW_RELEASE=1.2 $(MAKE) --no-print-directory TOP=$(LP) TOP_FILES='$(LP_FILES)' \
  TOP_TILE_LEF=$(LP_TILE_LEF) TOP_TILE_GDS=$(LP_TILE)/final.gds TOP_TILE_VIEWS=$(LP_TILE)/views

.PHONY: lp-top lp-top-place

lp-top: lp-tile
	$(LP_TOP_MAKE) top-final

lp-top-place: lp-tile
	$(LP_TOP_MAKE) top-place

# SAMPLE SWEEP
# All 65,536 sample pairs through release 1.2's sample CORDIC and unit vector, against the model, because the
# middle-ring test of the power patch must hold for every sample, not only for those that the benches draw.
SWEEP := build/tests/sample_sweep
SWEEP_RTL ?= $(LP_SRC)/rtl
SWEEP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: lp-sample-sweep

lp-sample-sweep: $(if $(filter $(LP_SRC)/rtl,$(SWEEP_RTL)),lp-sources)
	rm -rf $(SWEEP) && mkdir -p $(SWEEP)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(SWEEP_CELLS) > $(SWEEP)/cells_L.v
	realpath $(SWEEP)/cells_L.v $(addprefix $(SWEEP_RTL)/,cpr_clock_gate.sv cpr_sample_cordic.sv cpr_unit_vector.sv) \
	  $(LP_SRC)/model/cpr_model_pkg.sv tests/cases/sample_sweep_tb.sv > $(SWEEP)/files.f
	$(call simulate,$(SWEEP)/files.f,sample_sweep_tb,$(SWEEP)/sweep.log); status=$$?; \
	  grep -E 'samples|MISMATCH|SWEEP' $(SWEEP)/sweep.log; \
	  test $$status -eq 0 && grep -q '^SWEEP PASS' $(SWEEP)/sweep.log

# HAND-OFF VIEWS
# The views of release 1.2 go to a folder of their own, collected as release 1.0's are.
LP_HANDOFF := build/views_1.2

.PHONY: lp-views

lp-views: lp-top
	$(LP_TOP_MAKE) TILE=$(LP_TILE) TILE_FILES='$(LP_TILE_FILES)' HANDOFF=$(LP_HANDOFF) views

# OWN CHECKS
# The project's own checks of release 1.0, run on the layouts, netlists, parasitics and views of release 1.2, the
# proof of the new top against its RTL, and the sweep of the samples. The block power check reads the top's sign-off
# report, so it runs after that.
LP_CHECKS := build/checks_1.2
LP_CHECK_SETTINGS = CHECKS=$(LP_CHECKS) CHECK_DESIGN=designs/isabela_cpr_lp.json CHECK_TILE_NETLIST=$(LP_TILE)/final.v \
  CHECK_TOP_NETLIST=$(LP)/final.v CHECK_TILE_DEF=$(LP_TILE)/5_place.def CHECK_TOP_DEF=$(LP)/final.def \
  CHECK_TOP_PLACED_DEF=$(LP)/5_place.def CHECK_TILE_LEF=$(LP_TILE_LEF) CHECK_TOP_SPEF=$(LP)/final.spef \
  CHECK_TILE_VIEWS=$(LP_TILE)/views

.PHONY: lp-checks lp-equivalence

lp-equivalence: lp-top
	$(MAKE) --no-print-directory ECO_EQUIVALENCE=$(LP)/equivalence/rtl ECO_EQUIVALENCE_NETLIST=$(LP)/synth/isabela_cpr.v \
	  ECO_EQUIVALENCE_STAGES=$(LP)/synth/stages ECO_FILES='$(LP_FILES)' eco-equivalence-run

lp-checks: lp-sources
	status=0; \
	$(MAKE) lp-sample-sweep || status=1; \
	$(MAKE) lp-equivalence || status=1; \
	$(MAKE) -k $(LP_CHECK_SETTINGS) checks || status=1; \
	$(LP_TOP_MAKE) top-checks || status=1; \
	$(MAKE) lp-views && $(MAKE) CHECKED_VIEWS=$(LP_HANDOFF) VIEW_CHECK=$(LP_CHECKS)/views check-views || status=1; \
	$(MAKE) POWER=$(LP_CHECKS)/power POWER_DESIGN=designs/isabela_cpr_lp.json POWER_TILE_NETLIST=$(LP_TILE)/final.v \
	  POWER_TILE_SPEF=$(LP_TILE)/views/cpr_tile_TT.spef POWER_TILE_LIB=$(LP_TILE)/views/cpr_tile_TT.lib \
	  POWER_TOP_NETLIST=$(LP)/final.v POWER_TOP_SPEF=$(LP)/final.spef POWER_TOP_DEF=$(LP)/final.def \
	  POWER_TOP_REPORT=build/signoff/isabela_cpr_lp/report.json check-power || status=1; \
	exit $$status

# PICTURES
# The layouts of release 1.2, drawn as release 1.0's are (make lp-pictures).
.PHONY: lp-pictures

lp-pictures: runs/pictures/cpr_tile_1.2.png runs/pictures/isabela_cpr_1.2.png

runs/pictures/cpr_tile_1.2.png: $(LP_TILE)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=300 -r flow/common/picture.py

runs/pictures/isabela_cpr_1.2.png: $(LP)/final.gds flow/common/picture.py
	klayout -zz -rd gds=$< -rd png=$@ -rd width=1600 -r flow/common/picture.py
