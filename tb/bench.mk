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
