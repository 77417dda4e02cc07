.PHONY: bench-blocks

# BENCHES AT ANOTHER BLOCK SIZE
# make bench-b8 runs every run of the tile and top benches against the models at BLOCK_SYMBOLS = 8, outside the
# continuous integration. The top fixes the tiles' block size (a localparam, with no override on the tile
# instances), and the bench may not override the design's parameters, so the tile's RTL is compiled from a copy
# with its default changed. The benches pass the size to the models through a parameter of their own.
BENCH_BLOCK_SYMBOLS ?= 8
BENCH_DESIGNS := cpr_tile isabela_cpr
BENCH_FOLDER = build/bench_b$(BENCH_BLOCK_SYMBOLS)
BENCH_SOURCES := $(wildcard designs/*.json rtl/*.sv model/*.sv tb/*.sv) tb/bench.mk tools/tools.mk \
  signoff/scripts/reset_x.py

bench_period = $(shell python3 -c 'import json; print(json.load(open("designs/$(1).json"))["clocks"][0]["period_ns"])')
bench_top = $(shell python3 -c 'import json; print(json.load(open("designs/$(1).json"))["bench"]["top"])')
bench_files = $(shell python3 -c 'import json; d = json.load(open("designs/$(1).json")); print(*d["files"], *d["bench"]["files"])')
bench_sources = $(BENCH_FOLDER)/$(1)/cells.sv $(patsubst rtl/cpr_tile.sv,$(BENCH_FOLDER)/$(1)/cpr_tile.sv,$(call bench_files,$(1)))

bench-b%:
	$(MAKE) --no-print-directory bench-blocks BENCH_BLOCK_SYMBOLS=$*

bench-blocks: $(foreach design,$(BENCH_DESIGNS),$(BENCH_FOLDER)/$(design)/results.txt)
	@cat $^
	@! grep -q '^FAIL' $^

# BUILD
# The kit cells of the RTL take the stand-ins of the four-state reset check. The kit's own models are built of
# primitives that this simulator evaluates out of order, so the two stages of a reset synchronizer load together.
.PRECIOUS: $(BENCH_FOLDER)/%/bench

$(BENCH_FOLDER)/%/bench: $(BENCH_SOURCES)
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's/^\(  parameter int BLOCK_SYMBOLS = \)4,$$/\1$(BENCH_BLOCK_SYMBOLS),/' rtl/cpr_tile.sv > $(@D)/cpr_tile.sv
	grep -q '^  parameter int BLOCK_SYMBOLS = $(BENCH_BLOCK_SYMBOLS),$$' $(@D)/cpr_tile.sv \
	  || { echo "no default of BLOCK_SYMBOLS found in rtl/cpr_tile.sv"; exit 1; }
	python3 -B -c 'import re, sys; sys.path[:0] = ["signoff/scripts"]; from reset_x import STAND_INS; \
	  text = "".join(open(path).read() for path in sys.argv[1:]); \
	  cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", text))); \
	  print(*(STAND_INS[next(kind for kind in STAND_INS if cell.startswith(kind))].format(name=cell) for cell in cells))' \
	  $(call bench_files,$*) > $(@D)/cells.sv
	$(call verilate,$(call bench_top,$*),$(call bench_sources,$*),$(@D),BLOCK_SYMBOLS=$(BENCH_BLOCK_SYMBOLS),$(@D)/build.log)

# RUNS
# A run passes as in the sign-off: exit code 0, no failure or simulator error, and BENCH PASS as its last line.
# Each row gives the run's first error line.
$(BENCH_FOLDER)/%/results.txt: $(BENCH_FOLDER)/%/bench
	python3 -c 'import json; print(*json.load(open("designs/$*.json"))["bench"]["plusargs"], sep="\n")' \
	  > $(@D)/runs.txt
	rm -f $@.new; number=0; \
	while read -r plusargs; do \
	  number=$$((number + 1)); log=$(@D)/run$$number.log; \
	  $(call run_bench,$(@D),$$plusargs +period_ns=$(call bench_period,$*),$$log); status=$$?; \
	  last=$$(grep -v '^FIGURE \|^- \|^ *$$' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|^%Error\|^%Fatal' $$log; then \
	    verdict=PASS; else verdict=FAIL; fi; \
	  first=$$(grep -m 1 'ERROR\|MISMATCH\|^%Error\|^%Fatal\|BENCH FAIL' $$log); \
	  printf '%s %s B=%s %s (%s)%s\n' $$verdict $* $(BENCH_BLOCK_SYMBOLS) "$$plusargs" \
	    "$$(tail -1 $$log.time | cut -d, -f1)" "$${first:+: $$first}" >> $@.new; \
	done < $(@D)/runs.txt
	mv $@.new $@

# OTHER SEEDS
# make bench-seeds runs tests of release 1.2's top bench at seeds 1 to SEED_COUNT against the model, where the
# sign-off keeps one seed for each run. SEED_PATCH is applied to the copy of the sources first, which runs a mutant on
# the same seeds. Each row keeps a digest of the run's own lines, so that two folders can be compared run by run
# (make bench-seeds-mutant).
SEED_TESTS ?= reset_dsp reset_apb gaps class_switch crossings hyst_reset_dsp
SEED_COUNT ?= 100
SEED_JOBS ?= 8
SEED_PATCH ?=
SEED_FOLDER ?= build/bench_seeds
SEED_DESIGN := isabela_cpr_lp
seed_files = $(patsubst $(LP_SRC)/%,$(SEED_FOLDER)/src/%,$(call bench_files,$(SEED_DESIGN)))

.PHONY: bench-seeds bench-seeds-mutant

bench-seeds:
	$(MAKE) --no-print-directory -j $(SEED_JOBS) $(SEED_FOLDER)/results.txt
	@grep -c '^PASS' $(SEED_FOLDER)/results.txt | xargs printf '%s of $(words $(SEED_TESTS)) x $(SEED_COUNT) runs pass\n'
	@! grep '^FAIL' $(SEED_FOLDER)/results.txt

$(SEED_FOLDER)/sources.sha1: $(LP_SRC)/applied $(SEED_PATCH) tb/bench.mk FORCE
	$(call stamp,$(SEED_PATCH))

$(SEED_FOLDER)/obj/bench: $(SEED_FOLDER)/sources.sha1
	rm -rf $(SEED_FOLDER)/src $(SEED_FOLDER)/obj && mkdir -p $(SEED_FOLDER)/obj
	cp -r $(LP_SRC) $(SEED_FOLDER)/src
	$(if $(SEED_PATCH),patch -d $(SEED_FOLDER)/src -p1 --forward --no-backup-if-mismatch < $(SEED_PATCH))
	python3 -B -c 'import re, sys; sys.path[:0] = ["signoff/scripts"]; from reset_x import STAND_INS; \
	  text = "".join(open(path).read() for path in sys.argv[1:]); \
	  cells = sorted(set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+\w+\s*\(", text))); \
	  print(*(STAND_INS[next(kind for kind in STAND_INS if cell.startswith(kind))].format(name=cell) for cell in cells))' \
	  $(seed_files) > $(SEED_FOLDER)/cells.sv
	$(call verilate,$(call bench_top,$(SEED_DESIGN)),$(SEED_FOLDER)/cells.sv $(seed_files),$(SEED_FOLDER)/obj,,$(SEED_FOLDER)/build.log)

# A run passes as in the sign-off. The digest leaves out the simulator's own closing lines, which carry run times.
SEED_RUNS = $(foreach test,$(SEED_TESTS),$(foreach seed,$(shell seq 1 $(SEED_COUNT)),$(SEED_FOLDER)/runs/$(test).$(seed).log))
seed_plusargs = +test=$(word 1,$(subst ., ,$(1))) +seed=$(word 2,$(subst ., ,$(1))) \
  +period_ns=$(call bench_period,$(SEED_DESIGN))

$(SEED_FOLDER)/runs/%.log: $(SEED_FOLDER)/obj/bench
	@mkdir -p $(@D)
	-@$(call run_bench,$(SEED_FOLDER)/obj,$(call seed_plusargs,$*),$@)

$(SEED_FOLDER)/results.txt: $(SEED_RUNS)
	for log in $^; do \
	  run=$$(basename $$log .log); \
	  last=$$(grep -v '^FIGURE \|^- \|^ *$$' $$log | tail -1); \
	  if ! grep -q 'non-zero status' $$log.time && [ "$$last" = "BENCH PASS" ] \
	    && ! grep -q 'BENCH FAIL\|^%Error\|^%Fatal' $$log; then verdict=PASS; else verdict=FAIL; fi; \
	  first=$$(grep -m 1 'ERROR\|MISMATCH\|^%Error\|^%Fatal\|BENCH FAIL' $$log); \
	  digest=$$(grep -v '^- ' $$log | sha1sum | cut -c1-12); \
	  printf '%s %s %s %s%s\n' $$verdict $${run%.*} $${run##*.} $$digest "$${first:+: $$first}"; \
	done > $@.new
	mv $@.new $@

# The mutant of MUTANT_PATCH against release 1.2 on the same runs. A run whose digest differs shows the mutant.
MUTANT_PATCH ?= tests/cases/unwrap_accept_slot5.patch
MUTANT_FOLDER ?= build/bench_seeds_$(basename $(notdir $(MUTANT_PATCH)))

bench-seeds-mutant:
	$(MAKE) --no-print-directory -j $(SEED_JOBS) $(SEED_FOLDER)/results.txt
	$(MAKE) --no-print-directory -j $(SEED_JOBS) SEED_PATCH=$(MUTANT_PATCH) SEED_FOLDER=$(MUTANT_FOLDER) \
	  $(MUTANT_FOLDER)/results.txt
	awk '{print $$2 "." $$3, $$1, $$4}' $(SEED_FOLDER)/results.txt | sort > $(MUTANT_FOLDER)/design.txt
	awk '{print $$2 "." $$3, $$1, $$4}' $(MUTANT_FOLDER)/results.txt | sort > $(MUTANT_FOLDER)/mutant.txt
	join -j 1 $(MUTANT_FOLDER)/design.txt $(MUTANT_FOLDER)/mutant.txt \
	  | awk '{ runs++; if ($$3 != $$5) { differ++; print "differs:", $$1, $$2, "->", $$4 } } \
	    END { if (runs == 0) { print "no runs to compare"; exit 1 } printf "%d of %d runs differ\n", differ, runs }'

# STATUS CROSSING
# The status crossing's own bench checks its handshake edge by edge, which the top bench cannot see while the status
# values stay right. STATUS_CDC_RTL may point at a patched copy of the RTL.
STATUS_CDC := build/tests/status_cdc
STATUS_CDC_RTL ?= rtl
STATUS_CDC_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: status-cdc

status-cdc:
	mkdir -p $(STATUS_CDC) && rm -f $(STATUS_CDC)/files.f $(STATUS_CDC)/sim.log $(STATUS_CDC)/cells_L.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(STATUS_CDC_CELLS) > $(STATUS_CDC)/cells_L.v
	realpath -e $(STATUS_CDC)/cells_L.v $(addprefix $(STATUS_CDC_RTL)/,cpr_sync.sv cpr_clock_gate.sv cpr_status_cdc.sv) \
	  tests/cases/status_cdc_tb.sv > $(STATUS_CDC)/files.f
	$(call simulate,$(STATUS_CDC)/files.f,status_cdc_tb,$(STATUS_CDC)/sim.log); status=$$?; \
	  grep -E '^ERROR|status|STATUS CDC' $(STATUS_CDC)/sim.log; \
	  test $$status -eq 0 && grep -q '^STATUS CDC PASS' $(STATUS_CDC)/sim.log
