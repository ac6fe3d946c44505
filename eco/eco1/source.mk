# CHANGE ECO1
# The change's RTL, testbench and model are patches on a copy of the level's sources in ECO_DIR, and its bench
# programs are written there by the patched model. The release's own sources stay as they are.

ECO_SAVED_GOAL := $(.DEFAULT_GOAL)

ECO_DIR := $(BUILD)/eco1
ECO_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_DESIGN_FILE := designs/$(TOP)_eco1.json
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
ECO_NETLIST ?= $(ECO_DIR)/flow/final.v
ECO_CASES ?=
ECO_CHANGED_RUNS := ring commits

.PHONY: eco1-source eco1-bench eco1-bench-unpatched eco1-bench-netlist eco1-signoff-source

# SOURCE COPY
ECO_SOURCE_INPUTS := $(ECO_PATCHES) eco/eco1/source.mk \
  $(shell find rtl tb model tests/cases -type f ! -path '*/__pycache__/*' ! -path '*/.pytest_cache/*' | LC_ALL=C sort)

# The model's NumPy runs on one thread, so that writing the programs takes one core.
ECO_SOURCE_RUN = { rm -rf $(addprefix $(ECO_DIR)/,rtl tb model tests) && mkdir -p $(ECO_DIR)/tests && cp -r rtl tb model $(ECO_DIR) \
  && cp -r tests/cases $(ECO_DIR)/tests \
  && $(foreach patch,$(ECO_PATCHES),{ echo "eco1: applying $(patch)" \
    && patch -p1 -d $(ECO_DIR) --batch --forward --no-backup-if-mismatch -i $(CURDIR)/$(patch) \
    || { echo "eco1: $(patch) does not apply to the release sources, $(ECO_DIR) is incomplete"; false; }; } &&) \
  OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 $(PYTHON) $(ECO_DIR)/model/gen_cases.py; }

eco1-source:
	@[ -f $(ECO_DIR)/tests/cases/commits_ring.hex ] || rm -f $(STAMPS)/eco1_source
	$(call stage,eco1_source,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE_RUN))

# BENCH
ECO_BENCH = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_DEFINES="$(LEVEL_DEFINES)" \
  BENCH_TB="$(addprefix $(ECO_DIR)/tb/,kit_cells.sv fakeram_model.sv color_corrector_tb.sv)"

eco1-bench: eco1-source
	$(ECO_BENCH) bench BENCH_DIR=$(ECO_DIR)/bench BENCH_RTL="$(ECO_RTL_FILES)"

# The change's programs on the release RTL: each changed run must be judged a failure by the bench.
ECO_UNPATCHED_DIR := $(ECO_DIR)/bench_unpatched

eco1-bench-unpatched: eco1-source
	@$(ECO_BENCH) bench-build BENCH_DIR=$(ECO_UNPATCHED_DIR) BENCH_RTL="$(RTL_FILES)"
	@caught=0; \
	for run in $(ECO_CHANGED_RUNS); do \
	  $(ECO_BENCH) bench BENCH_DIR=$(ECO_UNPATCHED_DIR) BENCH_RTL="$(RTL_FILES)" BENCH_RUNS=$$run 2>/dev/null; \
	  if grep -q '^BENCH PASS' $(ECO_UNPATCHED_DIR)/$$run.log; then \
	    echo "eco1: $$run passes on the release RTL"; \
	  elif grep -q '^BENCH FAIL' $(ECO_UNPATCHED_DIR)/$$run.log; then \
	    echo "eco1: $$run fails on the release RTL, as it must"; caught=$$((caught + 1)); \
	  else \
	    echo "eco1: $$run gave no verdict on the release RTL ($(ECO_UNPATCHED_DIR)/$$run.log)"; \
	  fi; \
	done; \
	if [ $$caught -eq $(words $(ECO_CHANGED_RUNS)) ]; then \
	  echo "eco1-bench-unpatched: PASS $$caught of $(words $(ECO_CHANGED_RUNS)) changed runs fail on rtl/"; \
	else \
	  echo "eco1-bench-unpatched: FAIL $$caught of $(words $(ECO_CHANGED_RUNS)) changed runs fail on rtl/"; exit 1; \
	fi

# NETLIST
# The four-state simulator runs the changed runs on a gate netlist with the kit's cell and macro models, as the
# own checks do. Its own report lines can follow the bench's, so a run passes on its exit status and a BENCH PASS
# line with no BENCH FAIL. ECO_CASES=FOLDER/ runs another set of programs, such as the release's tests/cases/.
ECO_NETLIST_DIR := $(ECO_DIR)/netlist_bench

eco1-bench-netlist: eco1-source tech
	@[ -s $(ECO_NETLIST) ] || { echo "eco1-bench-netlist: FAIL no netlist at $(ECO_NETLIST)"; exit 1; }
	@rm -rf $(ECO_NETLIST_DIR) && mkdir -p $(ECO_NETLIST_DIR)
	@platform=$$(echo 'source $$env(TECH_DIR)/libs.tcl; puts $$tech_platform' | tclsh) \
	  && macro=$$(echo 'source $$env(TECH_DIR)/libs.tcl; puts $$tech_macro_master' | tclsh) \
	  && python3 scripts/cell_models.py $$platform $(ECO_NETLIST_DIR)/cells.v > $(ECO_NETLIST_DIR)/models.log 2>&1 \
	  && printf '%s\n' $(ECO_NETLIST_DIR)/cells.v $$platform/verilog/$$macro.v $(ECO_NETLIST) \
	    $(ECO_DIR)/tb/color_corrector_tb.sv > $(ECO_NETLIST_DIR)/files.f \
	  || { echo "eco1-bench-netlist: FAIL no cell models ($(ECO_NETLIST_DIR)/models.log)"; exit 1; }
	@passed=0; \
	for run in $(ECO_CHANGED_RUNS); do \
	  log=$(ECO_NETLIST_DIR)/$$run.log; \
	  start=$$(date +%s); \
	  $(CHECK_SIM) $(addprefix -D ,$(LEVEL_DEFINES)) -f $(ECO_NETLIST_DIR)/files.f --top color_corrector_tb \
	    +test=$$run $(if $(ECO_CASES),+cases=$(ECO_CASES)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); echo "PASS $$run on $(ECO_NETLIST) in $$seconds s"; \
	  else \
	    echo "FAIL $$run on $(ECO_NETLIST) in $$seconds s, exit $$status ($$log)"; \
	    grep -m 8 -e ERROR -e '%Error' $$log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "eco1-bench-netlist: $$passed of $(words $(ECO_CHANGED_RUNS)) runs passed"; \
	[ $$passed -eq $(words $(ECO_CHANGED_RUNS)) ]

# SIGN-OFF ON THE SOURCES
eco1-signoff-source: eco1-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-eco1 -j 6

.DEFAULT_GOAL := $(ECO_SAVED_GOAL)
