# Top-level testbench in Poppy, four-state. `make sim` runs every run of tb/bench.mk, `make sim SIM_RUNS=ring` one.

SIM_SAVED_GOAL := $(.DEFAULT_GOAL)

POPPY ?= poppy
BENCH_DEFINES ?= $(LEVEL_DEFINES)
BENCH_SEG16 = $(filter CC_SEGMENTS=16,$(BENCH_DEFINES))
SIM_DIR ?= $(if $(BENCH_SEG16),build/seg16/sim,build/sim)
BENCH_RUNS ?= workload resets lattice commits curves clip ring units aborts startmove $(if $(BENCH_SEG16),seg8load probes)
BENCH_PERIOD_NS ?= 0.941
BENCH_RUN_PLUSARGS ?= probes:+core_period_ns=1.6
BENCH_RTL ?= rtl/cc_pkg.sv $(filter-out rtl/cc_pkg.sv rtl/%_seg16.sv,$(sort $(wildcard rtl/*.sv))) \
  $(if $(BENCH_SEG16),rtl/color_corrector_seg16.sv)
BENCH_TB ?= tb/kit_cells.sv tb/fakeram_model.sv tb/color_corrector_tb.sv
SIM_RUNS ?= $(BENCH_RUNS)

.PHONY: sim

sim:
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $(SIM_DIR)/files.f
	@passed=0; failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$run.log; \
	  extra=$$(printf '%s\n' $(BENCH_RUN_PLUSARGS) | sed -n "s/^$$run://p"); \
	  $(POPPY) sim -f $(SIM_DIR)/files.f $(addprefix -D,$(BENCH_DEFINES)) --top color_corrector_tb --timescale 1ns/1ps \
	    +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^ *$$' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$run ($$log)"; grep -m 8 ERROR $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Leave the including Makefile's default goal alone.
.DEFAULT_GOAL := $(SIM_SAVED_GOAL)
