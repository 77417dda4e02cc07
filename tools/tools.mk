# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
THREADS ?= 8

# The kit's views are read where the flow installation keeps them.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Cells are LVT. The tile's layout may swap cells on late paths to SLVT.
VT ?= LVT
SYNTH_VT ?= $(VT)
LAYOUT_VT ?= $(VT) SLVT

empty :=
space := $(empty) $(empty)
comma := ,
commas = $(subst $(space),$(comma) ,$(strip $(1)))

# Wall time and peak memory of each run go beside its log.
TIMED = /usr/bin/time -f '%e s wall, %M kB peak' -o

# Slow-corner Liberty of the threshold flavours in use, read where they lie.
LIBERTY = $(foreach vt,$(LAYOUT_VT),$(foreach kind,SEQ INVBUF SIMPLE AO OA,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*)))

# SYNTHESIS
# $(call synthesize,TOP,FILES,SDC,NETLIST,STAGES,LOG); SYNTH_BLACKBOXES names modules kept as boxes, and
# SYNTH_MACRO_LIBS their Liberty views.
synthesize = SYNTH_TOP='$(1)' SYNTH_FILES='$(2)' SYNTH_SDC='$(3)' SYNTH_NETLIST='$(4)' SYNTH_STAGES='$(5)' \
  SYNTH_VT='$(SYNTH_VT)' THREADS=$(THREADS) $(TIMED) $(6).time $(GATESYN) tools/synth.tcl > $(6) 2>&1 \
  || { tail -20 $(6); exit 1; }

# PLACE AND ROUTE
# $(call place_and_route,SCRIPT,LOG); the script takes its files from FLOW_ variables, and the setup of every
# stage sources the procs around the tool's own commands and the tool's own settings.
place_and_route = FLOW_TOOL_COMMANDS=tools/pnr_commands.tcl FLOW_TOOL_SETTINGS=tools/pnr_settings.tcl \
  $(TIMED) $(2).time $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
  || { grep -v 'STA-1212' $(2) | tail -20; exit 1; }

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its working folder, so each job runs in the real folder
# with its inputs one below, in FOLDER/in. Only its exit code 0 passes.
run_equivalence = cd "$$(realpath $(1))" && { $(TIMED) eqcheck.time $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
  status=$$?; grep Verdict eqcheck.out; exit $$status; }

equivalence_common = echo "liberty_files: [$(call commas,$(foreach lib,$(LIBERTY),'$(lib)'))]"; \
  echo "clock: [$(call commas,$(foreach clock,$(1),'$(clock)'))]"; echo "threads: $(THREADS)"; \
  echo "budget_wall_s: 3600"; echo "report_json: 'report.json'"; echo "log_file: 'eqcheck.log'"

# $(call equivalence_to_rtl,TOP,FILES,FOLDER,STAGES,CLOCKS[,BOXES]) proves FOLDER/in/netlist.v, a netlist of
# synthesis, against the RTL, guided by the stages of that synthesis. Registers need not pair one to one. The
# modules of BOXES are compared at their pins. With several clocks the control rule is off, which the checker
# needs there, so glitches on clocks and resets are not looked for.
define equivalence_to_rtl
	rm -rf $(3)/in/stages $(3)/in/reference.v* $(3)/job.yaml $(3)/eqcheck.*
	cp -r $(4) $(3)/in/stages
	$(GATESYN) ref --top $(1) $(addprefix --lib ,$(LIBERTY)) $(addprefix --blackbox ,$(6)) \
	  --findings $(3)/in/reference.findings -o $(3)/in/reference.v $(2) > $(3)/reference.log 2>&1 \
	  || { tail -20 $(3)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "hints: ['in/stages']"; \
	  $(if $(word 2,$(5)),echo "control_rule: off";) \
	  $(call equivalence_common,$(5)); } > $(3)/job.yaml
	$(call run_equivalence,$(3))
endef

# $(call equivalence_of_netlists,TOP,FOLDER,CLOCK,HELD) proves FOLDER/in/netlist.v against FOLDER/in/golden.v
# register by register, with the ports of HELD (port=value pairs) held in both. The control rule is off here: a
# scan flop's input counts as a new reader of the register before it, although scan enable is held low. The check
# against the RTL keeps the rule.
define equivalence_of_netlists
	rm -f $(2)/job.yaml $(2)/eqcheck.*
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v']"; \
	  echo "  - ['in/netlist.v']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "mode: strict"; \
	  echo "registers: paired"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst =,: ,$(call commas,$(4)))}"; \
	  $(call equivalence_common,$(3)); } > $(2)/job.yaml
	$(call run_equivalence,$(2))
endef

# SIMULATION
# $(call simulate,FILES,TOP,LOG) runs a bench from a file list in four states, with the cell models' timing off.
simulate = $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 > $(3) 2>&1

# BENCH IN VERILATOR
# $(call verilate,TOP,FILES,FOLDER,PARAMETERS,LOG) builds a bench with the options of the sign-off's bench check,
# with PARAMETERS (name=value pairs) set on the bench's top; $(call run_bench,FOLDER,PLUSARGS,LOG) runs it once.
VERILATOR ?= verilator
verilate = $(TIMED) $(5).time $(VERILATOR) --binary -j $(THREADS) --top-module $(1) --prefix Vbench -o bench \
  --Mdir $(3) --timescale 1ns/1ps --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --output-groups $(THREADS) --output-split-cfuncs 1000 \
  -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 $(addprefix -G,$(4)) $(2) > $(5) 2>&1 \
  || { grep -m 5 '^%Error' $(5); exit 1; }
run_bench = $(TIMED) $(3).time $(1)/bench +verilator+seed+1 $(2) > $(3) 2>&1 < /dev/null

# SWITCHING ACTIVITY
# $(call simulate_activity,FILES,TOP,PLUSARGS,SAIF,SCOPE,FROM,LOG) runs a bench as simulate does and writes the
# toggles of every net under SCOPE (a dotted path), from FROM ps to the end of the run, as SAIF. Registers start
# known, a netlist's at random and the RTL's at 0: from unknown ones, registers without a reset keep the control's
# status words unknown in four states, and an RTL tile passes unknown values to a neighbour at gate level.
simulate_activity = $(TIMED) $(7).time $(POPPY) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 \
  -initreg random:1 --x-initial 0 $(3) --activity $(4) --activity-scope $(5) --activity-from $(6) > $(7) 2>&1
