# CASES
BAD := build/checks/bad_inputs
BAD_THREADS ?= 4
BAD_TIMEOUT ?= 120
BAD_EDIT_DEF := python3 tests/cases/def_edit.py
BAD_EDIT_NETLIST := python3 tests/cases/netlist_edit.py
BAD_EDIT_VIEW := python3 tests/cases/view_edit.py

BAD_OUTLINE := bad-outline-utilization bad-outline-aspect bad-outline-pin-side bad-outline-pin-facing \
  bad-outline-clock-pin bad-outline-pin-layer bad-outline-chain bad-outline-tile-order bad-outline-tile-row \
  bad-outline-orientation bad-outline-keepout bad-outline-slot-pin bad-outline-valid-pin bad-outline-clock-pin-top \
  bad-outline-chain-top bad-outline-reset-sync
BAD_SIMULATION := bad-scan-tile bad-scan-top bad-reset-x-control bad-reset-x-ring bad-reset-x-registers \
  bad-reset-x-release
BAD_NETLIST := bad-vt-mix-tile bad-vt-mix-top
BAD_TIMING := bad-flat-timing-setup bad-flat-timing-hold bad-flat-timing-insertion bad-flat-timing-skew \
  bad-flat-timing-spef-cut bad-flat-timing-clock-spef bad-flat-timing-reset-output
BAD_LAYOUT := bad-pin-alignment-pin bad-pin-alignment-route bad-channel-cells-logic bad-channel-cells-buffer \
  bad-clock-tree-pin bad-clock-tree-spread bad-clock-tree-insertion bad-clock-tree-skew bad-clock-tree-tile-skew
BAD_EQUIVALENCE := bad-equivalence-eco
BAD_CASES := $(BAD_OUTLINE) $(BAD_SIMULATION) $(BAD_NETLIST) $(BAD_TIMING) $(BAD_LAYOUT) $(BAD_EQUIVALENCE)

.PHONY: bad-inputs $(BAD_CASES)

$(BAD_CASES): THREADS = $(BAD_THREADS)

# A case derives its bad input into $(BAD)/CASE and runs a check on it there. $(call expect_failure,MESSAGE,COMMAND)
# keeps the output of COMMAND in the case's check.log, and passes when the check fails and MESSAGE (an extended
# regular expression) is among what it printed. COMMAND runs in a subshell because the tools' wrappers end with exit.
expect_failure = ( $(2) ) > $(BAD)/$@/check.log 2>&1; status=$$?; \
  if [ $$status -eq 0 ]; then echo "$@: FAIL: the check passed, see $(BAD)/$@/check.log"; exit 1; fi; \
  if [ $$status -eq 124 ]; then echo "$@: FAIL: the check gave no result in $(BAD_TIMEOUT) s"; exit 1; fi; \
  grep -m1 -E '$(1)' $(BAD)/$@/check.log > $(BAD)/$@/found || \
    { tail -5 $(BAD)/$@/check.log; echo "$@: FAIL: the check failed without '$(1)'"; exit 1; }; \
  echo "$@: PASS: $$(sed 's/^ *//' $(BAD)/$@/found)"

# Every case in turn, so that no two timing sessions run at once.
bad-inputs:
	@mkdir -p $(BAD); missed=; \
	for case in $(BAD_CASES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$case > $(BAD)/$$case.out 2>&1 || missed="$$missed $$case"; \
	  printf '%-32s %5d s  %s\n' $$case $$(( $$(date +%s) - start )) \
	    "$$(grep -m1 "^$$case: " $(BAD)/$$case.out || tail -1 $(BAD)/$$case.out)"; \
	done; \
	test -z "$$missed" || { echo "bad-inputs: FAIL:$$missed"; exit 1; }; \
	echo "bad-inputs: PASS: every check failed on its bad inputs"

# OUTLINE
# Cases run the check's own target on the edited placed layout.
bad_outline_tile = $(MAKE) --no-print-directory check-outline CHECKS=$(BAD)/$@ CHECK_TILE_DEF=$(BAD)/$@/5_place.def
bad_outline_top = $(MAKE) --no-print-directory check-outline-top CHECKS=$(BAD)/$@ \
  CHECK_TOP_PLACED_DEF=$(BAD)/$@/5_place.def

# Tile
# The same cells in every other row.
bad-outline-utilization:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def rows --every 2
	@$(call expect_failure,utilization [0-9.]+% outside 54 to 68%,$(bad_outline_tile))

# The core four fifths as high and a quarter wider, so the area is kept.
bad-outline-aspect:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def rows --height 0.8 --width 1.25
	@$(call expect_failure,the core is [0-9.]+ times as high as wide,$(bad_outline_tile))

bad-outline-pin-side:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def pin 'vb_in[3]' --mirror
	@$(call expect_failure,vb_in\[3\] on the east side$(comma) expected west,$(bad_outline_tile))

# One M4 track off its partner on the west side.
bad-outline-pin-facing:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def pin 'scan_out[2]' --dy 0.048
	@$(call expect_failure,scan_in\[2\] and scan_out\[2\] are not at the same height,$(bad_outline_tile))

bad-outline-clock-pin:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def pin clk_dsp --dy 5
	@$(call expect_failure,clk_dsp at y [0-9.]+ um$(comma) not mid-height,$(bad_outline_tile))

bad-outline-pin-layer:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def pin 'vb_in[3]' --layer M6
	@$(call expect_failure,vb_in\[3\] on M6$(comma) planned on M4,$(bad_outline_tile))

bad-outline-chain:
	$(BAD_EDIT_DEF) $(CHECK_TILE_DEF) $(BAD)/$@/5_place.def drop-terminal 'u_announce.bc_q[15]$$_DFF_P_' SI
	@$(call expect_failure,chain [0-9] ends at no single scan output,$(bad_outline_tile))

# Top
bad-outline-tile-order:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def swap u_tile_03 u_tile_04
	@$(call expect_failure,tiles from the west are .* expected u_tile_00 to u_tile_15,$(bad_outline_top))

bad-outline-tile-row:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def place u_tile_07 --dy 0.27
	@$(call expect_failure,the tiles do not sit in one row,$(bad_outline_top))

bad-outline-orientation:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def place u_tile_03 --orient FN
	@$(call expect_failure,tiles not in R0: u_tile_03,$(bad_outline_top))

bad-outline-keepout:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def drop-keepout --west-of u_tile_05
	@$(call expect_failure,the channel west of u_tile_05 is [0-9.]+ um unblocked,$(bad_outline_top))

# One tile pitch to the west, over the neighbouring slot.
bad-outline-slot-pin:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def pin 'eq_data[300]' --dx -57.456
	@$(call expect_failure,eq_data\[300\] at x [0-9.]+ um$(comma) not over slot,$(bad_outline_top))

bad-outline-valid-pin:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def pin eq_valid --dx 100
	@$(call expect_failure,eq_valid is not over the control,$(bad_outline_top))

bad-outline-clock-pin-top:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def pin clk_dsp --dx 20
	@$(call expect_failure,clk_dsp is not over the channel between slots 7 and 8,$(bad_outline_top))

bad-outline-chain-top:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/5_place.def drop-terminal u_tile_06 'scan_in[2]'
	@$(call expect_failure,chain 2 passes 6 tiles$(comma) not all 16,$(bad_outline_top))

# The first stage of the APB reset synchronizer made a scan flop and stitched into chain 9.
bad-outline-reset-sync:
	$(BAD_EDIT_DEF) $(CHECK_TOP_PLACED_DEF) $(BAD)/$@/master.def master SDFHx1_ASAP7_75t_L \
	  u_control.u_pclk_reset_sync.u_stage1
	$(BAD_EDIT_DEF) $(BAD)/$@/master.def $(BAD)/$@/5_place.def splice u_control.u_pclk_reset_sync.u_stage1 \
	  --ahead-of 'u_control.u_apb_regs.apb_prdata[10]$$_DFF_P_'
	@$(call expect_failure,chain 9 holds reset synchronizer stages,$(bad_outline_top))

# SCAN SHIFT
bad-scan-tile:
	$(BAD_EDIT_NETLIST) $(CHECK_TILE_NETLIST) $(BAD)/$@/cpr_tile.v tie-scan-input 'u_announce.bc_q[15]$$_DFF_P_'
	@$(call expect_failure,chain [0-9]: [0-9]+ of 64 bits wrong,$(MAKE) --no-print-directory check-scan-tile \
	  CHECKS=$(BAD)/$@ CHECK_TILE_NETLIST=$(BAD)/$@/cpr_tile.v)

bad-scan-top:
	$(BAD_EDIT_NETLIST) $(CHECK_TOP_NETLIST) $(BAD)/$@/isabela_cpr.v tie-scan-input \
	  'u_control.u_apb_regs.apb_prdata[10]$$_DFF_P_'
	@$(call expect_failure,chain 9 is [0-9]+ flops long$(comma) expected,$(MAKE) --no-print-directory check-scan-top \
	  CHECKS=$(BAD)/$@ CHECK_TOP_NETLIST=$(BAD)/$@/isabela_cpr.v)

# RESET
# check-reset-x on the RTL with one file replaced by the case's copy. A bench that never finishes is stopped after
# BAD_TIMEOUT seconds.
bad_reset_x = timeout $(BAD_TIMEOUT) python3 signoff/scripts/reset_x.py --design designs/isabela_cpr.json \
  --out $(BAD)/$@/reset_x --replace $(1)=$(BAD)/$@/$(notdir $(1)) \
  --simulate '$(call simulate,$(BAD)/$@/reset_x/files.f,reset_x_tb,$(BAD)/$@/reset_x/sim.log)'

bad-reset-x-control:
	mkdir -p $(BAD)/$@ && sed "0,/valid_delay <= '0;/{/valid_delay <= '0;/d}" rtl/cpr_acceptance.sv \
	  > $(BAD)/$@/cpr_acceptance.sv
	@$(call expect_failure,dr_valid unknown in [0-9]+ samples,$(call bad_reset_x,rtl/cpr_acceptance.sv))

bad-reset-x-ring:
	mkdir -p $(BAD)/$@ && sed "0,/word\[w\] <= '0;/{/word\[w\] <= '0;/d}" rtl/cpr_tile_stats.sv \
	  > $(BAD)/$@/cpr_tile_stats.sv
	@$(call expect_failure,u_tile_[0-9]+\.st_out unknown in [0-9]+ samples,$(call bad_reset_x,rtl/cpr_tile_stats.sv))

bad-reset-x-registers:
	mkdir -p $(BAD)/$@ && sed "0,/value <= CONFIG_DEFAULT/{/value <= CONFIG_DEFAULT/d}" rtl/cpr_apb_regs.sv \
	  > $(BAD)/$@/cpr_apb_regs.sv
	@$(call expect_failure,apb_prdata unknown in [0-9]+ samples,$(call bad_reset_x,rtl/cpr_apb_regs.sv))

bad-reset-x-release:
	mkdir -p $(BAD)/$@ && sed "/tiles_running <= 1'b1;/d" rtl/cpr_reset_sequencer.sv > $(BAD)/$@/cpr_reset_sequencer.sv
	@$(call expect_failure,the tiles never left reset,$(call bad_reset_x,rtl/cpr_reset_sequencer.sv))

# THRESHOLD VOLTAGES
bad-vt-mix-tile:
	$(BAD_EDIT_NETLIST) $(CHECK_TILE_NETLIST) $(BAD)/$@/cpr_tile.v swap-flavour --every 10
	@$(call expect_failure,cpr_tile own cells: [0-9.]+% SLVT$(comma) over 32%,$(MAKE) --no-print-directory \
	  check-vt-mix CHECKS=$(BAD)/$@ CHECK_TILE_NETLIST=$(BAD)/$@/cpr_tile.v)

bad-vt-mix-top:
	$(BAD_EDIT_NETLIST) $(CHECK_TOP_NETLIST) $(BAD)/$@/isabela_cpr.v swap-flavour --every 2
	@$(call expect_failure,isabela_cpr own cells: [0-9.]+% SLVT$(comma) over 32%,$(MAKE) --no-print-directory \
	  check-vt-mix CHECKS=$(BAD)/$@ CHECK_TOP_NETLIST=$(BAD)/$@/isabela_cpr.v)

# FLAT TIMING
# $(call bad_flat_timing,MODE,CORNER,SDC[,TOP_NETLIST]) runs the one session of check-flat-timing that the case
# needs, with the case's constraints and top netlist.
bad_flat_timing = TIMING_TOP=isabela_cpr TIMING_MODE=$(1) TIMING_CORNER=$(2) FLOW_CORNERS=$(2) TIMING_SDC=$(3) \
  TIMING_NETLISTS='$(or $(4),$(CHECK_TOP_NETLIST)) $(CHECK_TILE_NETLIST)' TIMING_SPEF=$(call check_top_spef,$(2)) \
  TIMING_BLOCK=cpr_tile TIMING_BLOCK_SPEF=$(call check_tile_spef,$(2)) \
  $(call place_and_route,signoff/scripts/flat_timing.tcl,$(BAD)/$@/flat_timing.log)

bad-flat-timing-setup:
	mkdir -p $(BAD)/$@ && sed 's/^set dsp_period 941$$/set dsp_period 880/' constraints/isabela_cpr.func.sdc \
	  > $(BAD)/$@/isabela_cpr.func.sdc
	@$(call expect_failure,setup slack -[0-9.]+ ps in func at SS,\
	  $(call bad_flat_timing,func,SS,$(BAD)/$@/isabela_cpr.func.sdc))

bad-flat-timing-hold:
	mkdir -p $(BAD)/$@ && sed 's/^set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 40 /' \
	  constraints/isabela_cpr.func.sdc > $(BAD)/$@/isabela_cpr.func.sdc
	@$(call expect_failure,hold slack -[0-9.]+ ps in func at FF,\
	  $(call bad_flat_timing,func,FF,$(BAD)/$@/isabela_cpr.func.sdc))

# Every cell and net of the clock paths about half as slow again, with the derates kept 5% either side, which
# scales the whole tree and leaves its spread of paths as it was.
bad-flat-timing-insertion:
	mkdir -p $(BAD)/$@ && { cat constraints/isabela_cpr.func.sdc; \
	  echo 'set_timing_derate -early -clock -cell_delay -net_delay 1.45'; \
	  echo 'set_timing_derate -late -clock -cell_delay -net_delay 1.6'; } > $(BAD)/$@/isabela_cpr.func.sdc
	@$(call expect_failure,insertion delay [0-9.]+ ps over 595 ps,\
	  $(call bad_flat_timing,func,SS,$(BAD)/$@/isabela_cpr.func.sdc))

# A slow hold buffer for a leaf buffer of the control (a BUFx4), which delays its flops and leaves the tiles as they
# were. The parasitics still fit, since the two cells have the same pins.
BAD_CONTROL_LEAF := clkbuf_leaf_16_clock_control_out

bad-flat-timing-skew:
	mkdir -p $(BAD)/$@ && sed 's/^ *BUFx4_ASAP7_75t_L $(BAD_CONTROL_LEAF) / HB4xp67_ASAP7_75t_L $(BAD_CONTROL_LEAF) /' \
	  $(CHECK_TOP_NETLIST) > $(BAD)/$@/isabela_cpr.v
	grep -q '^ HB4xp67_ASAP7_75t_L $(BAD_CONTROL_LEAF) ' $(BAD)/$@/isabela_cpr.v
	@$(call expect_failure,skew [0-9.]+ ps over 100 ps,\
	  $(call bad_flat_timing,func,SS,constraints/isabela_cpr.func.sdc,$(BAD)/$@/isabela_cpr.v))

# The top's parasitics cut after their first net, read in place of the whole file.
bad-flat-timing-spef-cut: check_top_spef = $(BAD)/$@/final.spef
bad-flat-timing-spef-cut:
	mkdir -p $(BAD)/$@ && awk '/^\*D_NET/ { nets++ } nets <= 1 { print } nets == 1 && /^\*END/ { exit }' \
	  $(TOP)/final.spef > $(BAD)/$@/final.spef
	@$(call expect_failure,[0-9]+ drivers with loads lack parasitics,\
	  $(call bad_flat_timing,func,SS,constraints/isabela_cpr.func.sdc))

# The top's parasitics without the 35 nets of its clock tree, whose names (clock_*) the name map gives.
bad-flat-timing-clock-spef: check_top_spef = $(BAD)/$@/final.spef
bad-flat-timing-clock-spef:
	mkdir -p $(BAD)/$@ && awk '/^\*NAME_MAP/ { map = 1 } /^\*PORTS/ { map = 0 } map { name[$$1] = $$2 } \
	  /^\*D_NET/ { skip = name[$$2] ~ /^clock_/ } !skip { print } /^\*END/ { skip = 0 }' \
	  $(TOP)/final.spef > $(BAD)/$@/final.spef
	@$(call expect_failure,[0-9]+ clock drivers lack parasitics,\
	  $(call bad_flat_timing,func,SS,constraints/isabela_cpr.func.sdc))

# Release 1.0's top, whose dr_valid rst_dsp_n does not clear, judged as a top whose dr_valid it clears.
bad-flat-timing-reset-output:
	mkdir -p $(BAD)/$@
	@$(call expect_failure,no path from rst_dsp_n to dr_valid,\
	  TIMING_RESET_OUTPUT=dr_valid $(call bad_flat_timing,func,SS,constraints/isabela_cpr.func.sdc))

# TOP LAYOUT CHECKS
# $(call bad_layout_check,CHECK,DEF[,LEFS[,TILE_LIB]]) runs a check of top-checks as that target does.
bad_layout_check = LAYOUT_DEF=$(2) LAYOUT_LEFS='$(or $(3),$(TOP_LEFS))' LAYOUT_LIBS='$(TOP_CHECK_LIBS)' \
  TILE_LIB=$(or $(4),$(TOP_TILE_VIEWS)/cpr_tile_SS.lib) \
  $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit signoff/scripts/$(1).tcl

# A tile abstract with eb_t0_out[5] one M4 track higher, so that pin misses its partner in every channel.
bad-pin-alignment-pin: BAD_LEFS = $(filter-out $(TOP_TILE_LEF),$(TOP_LEFS)) $(BAD)/$@/cpr_tile.lef
bad-pin-alignment-pin:
	$(BAD_EDIT_VIEW) $(TOP_TILE_LEF) $(BAD)/$@/cpr_tile.lef lef-pin 'eb_t0_out[5]' --dy 0.048
	@$(call expect_failure,pins at y [0-9.]+ and [0-9.]+ um,\
	  $(call bad_layout_check,pin_alignment,$(TOP_CHECKED),$(BAD_LEFS)))

bad-pin-alignment-route:
	$(BAD_EDIT_DEF) $(TOP_CHECKED) $(BAD)/$@/final.def detour u_tile_05 'scan_out[2]'
	@$(call expect_failure,the route leaves M4,$(call bad_layout_check,pin_alignment,$(BAD)/$@/final.def))

bad-channel-cells-logic:
	$(BAD_EDIT_DEF) $(TOP_CHECKED) $(BAD)/$@/final.def place 'u_control.u_acceptance.accepted$$_SDFF_PP0_' \
	  --west-of u_tile_05
	@$(call expect_failure,logic cell .* west of u_tile_05,\
	  $(call bad_layout_check,channel_cells,$(BAD)/$@/final.def))

# A buffer that is not on a clock path counts as logic.
bad-channel-cells-buffer:
	$(BAD_EDIT_DEF) $(TOP_CHECKED) $(BAD)/$@/final.def place --on-net eq_valid --west-of u_tile_05
	@$(call expect_failure,logic cell .* west of u_tile_05,\
	  $(call bad_layout_check,channel_cells,$(BAD)/$@/final.def))

# Slow hold buffers for the leaf buffers of the top tree, which delay every tile pin alike.
bad-clock-tree-pin:
	$(BAD_EDIT_DEF) $(TOP_CHECKED) $(BAD)/$@/final.def master HB4xp67_ASAP7_75t_L \
	  $(addprefix clock_leaf_,$(shell seq -w 0 15))
	@$(call expect_failure,pin [0-9.]+ ps over 300 ps,$(call bad_layout_check,clock_tree,$(BAD)/$@/final.def))

# A slow hold buffer for the leaf buffer of one tile.
bad-clock-tree-spread:
	$(BAD_EDIT_DEF) $(TOP_CHECKED) $(BAD)/$@/final.def master HB4xp67_ASAP7_75t_L clock_leaf_05
	@$(call expect_failure,spread [0-9.]+ ps over 30 ps,$(call bad_layout_check,clock_tree,$(BAD)/$@/final.def))

# The tile's view with its longest clock tree path 200 ps longer.
bad-clock-tree-insertion:
	$(BAD_EDIT_VIEW) $(TOP_TILE_VIEWS)/cpr_tile_SS.lib $(BAD)/$@/cpr_tile_SS.lib tree-path --kind max --add 200
	@$(call expect_failure,insertion [0-9.]+ ps over 595 ps,\
	  $(call bad_layout_check,clock_tree,$(TOP_CHECKED),,$(BAD)/$@/cpr_tile_SS.lib))

# The same slow leaf buffer of the control as in bad-flat-timing-skew, which moves no tile pin.
bad-clock-tree-skew:
	$(BAD_EDIT_DEF) $(TOP_CHECKED) $(BAD)/$@/final.def master HB4xp67_ASAP7_75t_L $(BAD_CONTROL_LEAF)
	@$(call expect_failure,skew [0-9.]+ ps over 100 ps,$(call bad_layout_check,clock_tree,$(BAD)/$@/final.def))

# The tile's view with its shortest clock tree path 60 ps shorter, which skews pairs across tiles.
bad-clock-tree-tile-skew:
	$(BAD_EDIT_VIEW) $(TOP_TILE_VIEWS)/cpr_tile_SS.lib $(BAD)/$@/cpr_tile_SS.lib tree-path --kind min --add -60
	@$(call expect_failure,skew [0-9.]+ ps over 100 ps,\
	  $(call bad_layout_check,clock_tree,$(TOP_CHECKED),,$(BAD)/$@/cpr_tile_SS.lib))

# EQUIVALENCE
# Release 1.0's synthesized top, which has no hysteresis, against the RTL of release 1.1.
bad-equivalence-eco: $(TOP)/synth/isabela_cpr.v $(ECO)/synth/isabela_cpr.v
	mkdir -p $(BAD)/$@
	@$(call expect_failure,NOT-EQUIVALENT,$(MAKE) --no-print-directory eco-equivalence-run \
	  ECO_EQUIVALENCE=$(BAD)/$@/proof ECO_EQUIVALENCE_NETLIST=$(TOP)/synth/isabela_cpr.v \
	  ECO_EQUIVALENCE_STAGES=$(TOP)/synth/stages)
