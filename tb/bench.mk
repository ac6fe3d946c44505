# Top-level testbench: `make bench` builds it with Verilator and runs every run, `make cases` regenerates the programs
# of both levels in tests/cases/ from the reference model. Include this file from the top Makefile or run it with -f.

BENCH_SAVED_GOAL := $(.DEFAULT_GOAL)

# LEVEL
# BENCH_DEFINES=CC_SEGMENTS=16 (or make LEVEL=color_corrector_seg16) builds the bench of the 16-segment derivative, with
# its wrapper and its three runs of its own, in a folder of its own. The base's bench never compiles the wrapper.
BENCH_DEFINES ?= $(LEVEL_DEFINES)
BENCH_SEG16 = $(filter CC_SEGMENTS=16,$(BENCH_DEFINES))
BENCH_DIR ?= $(if $(BENCH_SEG16),build/seg16/bench,build/bench)
BENCH_RUNS ?= workload resets lattice commits curves clip ring units aborts startmove $(if $(BENCH_SEG16),seg8load probes)
BENCH_PERIOD_NS ?= 0.941
BENCH_RUN_PLUSARGS ?= probes:+core_period_ns=1.6    # RUN:PLUSARG, as in the design file
BENCH_RTL ?= rtl/cc_pkg.sv $(filter-out rtl/cc_pkg.sv rtl/%_seg16.sv,$(sort $(wildcard rtl/*.sv))) \
  $(if $(BENCH_SEG16),rtl/color_corrector_seg16.sv)
BENCH_TB ?= tb/kit_cells.sv tb/fakeram_model.sv tb/color_corrector_tb.sv
BENCH_BIN = $(BENCH_DIR)/color_corrector_tb
PYTHON ?= python3
VERILATOR ?= verilator

.PHONY: bench bench-build bench-faults cases

bench-build: $(BENCH_BIN)

# The kit cell and macro models stand in for the ones that the sign-off flow brings itself.
$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module color_corrector_tb \
	  $(addprefix -D,$(BENCH_DEFINES)) -Mdir $(BENCH_DIR)/obj -o $(abspath $(BENCH_BIN)) $(BENCH_RTL) $(BENCH_TB) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, after the simulator's own report lines, is BENCH PASS.
bench: $(BENCH_BIN)
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/$$run.log; \
	  start=$$(date +%s%N); \
	  extra=$$(printf '%s\n' $(BENCH_RUN_PLUSARGS) | sed -n "s/^$$run://p"); \
	  $(BENCH_BIN) +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    passed=$$((passed + 1)); printf 'PASS %-9s %6d ms  %s\n' $$run $$ms "$$(grep FIGURE $$log | tr '\n' ' ')"; \
	  else \
	    failed=$$((failed + 1)); printf 'FAIL %-9s %6d ms  (%s)\n' $$run $$ms $$log; \
	    grep -m 8 -e ERROR -e '%Error' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Each one-line RTL fault of tests/rtl_faults/bench.tsv, on a copy of rtl/, must fail the run that the table names.
bench-faults:
	scripts/bench_faults.sh tests/rtl_faults/bench.tsv $(BENCH_DIR)/faults "$(BENCH_DEFINES)"

cases:
	$(PYTHON) model/gen_cases.py

# Leave the including Makefile's default goal alone.
.DEFAULT_GOAL := $(BENCH_SAVED_GOAL)
