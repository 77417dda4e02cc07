.PHONY: checks check-outline check-outline-top check-scan-tile check-scan-top check-reset-x check-vt-mix \
  check-flat-timing

# INPUTS
CHECKS ?= build/checks
CHECK_THREADS ?= 4
CHECK_DESIGN ?= designs/isabela_cpr.json
CHECK_TILE_NETLIST ?= build/cpr_tile/final.v
CHECK_TOP_NETLIST ?= build/isabela_cpr/final.v
CHECK_TILE_DEF ?= build/cpr_tile/5_place.def
CHECK_TOP_DEF ?= build/isabela_cpr/final.def
# Keep-outs over the channels are a placement target: fill and the clock buffers go in after them.
CHECK_TOP_PLACED_DEF ?= build/isabela_cpr/5_place.def
CHECK_TILE_LEF ?= build/cpr_tile/abstract/cpr_tile.lef
CHECK_CELL_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Parasitics of each level at a corner (SS or FF).
CHECK_TILE_VIEWS ?= build/cpr_tile/views
check_tile_spef = $(CHECK_TILE_VIEWS)/cpr_tile_$(1).spef
CHECK_TOP_SPEF ?= build/isabela_cpr/final.spef
CHECK_FUNC_SDC ?= constraints/isabela_cpr.func.sdc
check_top_spef = $(CHECK_TOP_SPEF)

# $(call check,NAME,COMMAND) runs a check with its output in build/checks/NAME.log, shows that output and keeps the
# check's exit status.
check = mkdir -p $(CHECKS) && { $(2); } > $(CHECKS)/$(1).log 2>&1; status=$$?; cat $(CHECKS)/$(1).log; exit $$status

checks: check-outline check-outline-top check-scan-tile check-scan-top check-reset-x check-vt-mix check-flat-timing

# FLOORPLAN
# The tile's targets are checked on its placed layout, which the continuous integration builds.
check-outline:
	@$(call check,outline_tile,python3 signoff/scripts/outline.py --def $(CHECK_TILE_DEF) \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS)))

check-outline-top:
	@$(call check,outline_top,python3 signoff/scripts/outline.py --def $(CHECK_TOP_PLACED_DEF) \
	  $(addprefix --lef ,$(CHECK_CELL_LEFS) $(CHECK_TILE_LEF)))

# SIMULATIONS
# Benches run through $(call simulate,FILES,TOP,LOG) of the tools' make include.
check-scan-tile check-scan-top check-reset-x: THREADS = $(CHECK_THREADS)

# SCAN SHIFT
# $(call scan_shift,LEVEL,TOP,NETLISTS)
scan_shift = python3 signoff/scripts/scan_shift.py --top $(2) --out $(CHECKS)/scan_shift/$(1) \
  --simulate '$(call simulate,$(CHECKS)/scan_shift/$(1)/files.f,scan_shift_tb,$(CHECKS)/scan_shift/$(1)/sim.log)' \
  $(3)

check-scan-tile:
	@$(call check,scan_shift_tile,$(call scan_shift,cpr_tile,cpr_tile,$(CHECK_TILE_NETLIST)))

check-scan-top:
	@$(call check,scan_shift_top,$(call scan_shift,isabela_cpr,isabela_cpr,$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)))

# RESET
check-reset-x:
	@$(call check,reset_x,python3 signoff/scripts/reset_x.py --design $(CHECK_DESIGN) --out $(CHECKS)/reset_x \
	  --simulate '$(call simulate,$(CHECKS)/reset_x/files.f,reset_x_tb,$(CHECKS)/reset_x/sim.log)')

# THRESHOLD VOLTAGES
check-vt-mix:
	@$(call check,vt_mix,python3 signoff/scripts/vt_mix.py --top isabela_cpr $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST))

# FLAT TIMING
# One session for each mode and corner, one after the other, since each holds the whole block. Every run is made
# and shown; the target fails if any does. The constraints take the derotator's latency at the corner that
# FLOW_CORNERS names. CHECK_RESET_OUTPUT names an output that rst_dsp_n clears, whose path is then timed too.
check-flat-timing: THREADS = $(CHECK_THREADS)
check-flat-timing:
	@mkdir -p $(CHECKS)/flat_timing; failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(CHECKS)/flat_timing/$${mode}_$${corner}.log; \
	    ( TIMING_TOP=isabela_cpr TIMING_MODE=$$mode TIMING_CORNER=$$corner FLOW_CORNERS=$$corner \
	      TIMING_SDC=$$(test $$mode = func && echo $(CHECK_FUNC_SDC) || echo constraints/isabela_cpr.$$mode.sdc) \
	      TIMING_ENDPOINTS=$(CHECKS)/flat_timing/$${mode}_$${corner}_ends.tsv TIMING_NETLISTS='$(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST)' \
	      TIMING_SPEF=$(call check_top_spef,$$corner) TIMING_BLOCK=cpr_tile \
	      TIMING_PATHS=$(CHECKS)/flat_timing/$${mode}_$${corner}_paths.rpt \
	      TIMING_BLOCK_SPEF=$(call check_tile_spef,$$corner) $(if $(CHECK_RESET_OUTPUT),TIMING_RESET_OUTPUT=$(CHECK_RESET_OUTPUT)) \
	      $(call place_and_route,signoff/scripts/flat_timing.tcl,$$log) ) > /dev/null || failed=1; \
	    grep -E '^(flat_timing|  )' $$log || { echo "flat_timing: FAIL: no result in $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed
