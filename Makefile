BUILD := build
TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := 8
TOP := color_corrector

RTL_FILES := rtl/cc_pkg.sv $(filter-out rtl/cc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(wildcard constraints/*.sdc)
TECH_FILES := $(TECH_DIR)/libs.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc.tcl
FLOW_COMMON := flow/common.tcl flow/settings.tcl tech/stage_margins.tsv $(SDC_FILES) $(TECH_FILES)

export BUILD_DIR := $(FLOW_DIR)
export TECH_DIR
export TECH_MARGINS := tech/stage_margins.tsv
export FLOW_SDC := constraints/flow.sdc
export SYNTH_NETLIST := $(SYNTH_DIR)/synth.v

include tools/tools.mk
-include tools/sim.mk
-include tb/bench.mk

.PHONY: all tech synth units floorplan pdn scan_swap global_place scan_stitch place equivalence \
  ci-flow check-floorplan clean

all: place

# A stage runs again only when the content of its inputs or its command changes. The hash of
# both is kept in build/stamps, and a stage whose command fails leaves no stamp.
# $(call stage,NAME,INPUT FILES,COMMAND)
define stage
	@mkdir -p $(STAMPS) $(LOGS) $(FLOW_DIR)
	@hash=$$( { echo '$(3)'; sha256sum $(2); } | sha256sum | cut -d' ' -f1 ); \
	if [ "$$(cat $(STAMPS)/$(1) 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); echo "$(1): running, log in $(LOGS)/$(1).log"; \
	  if $(3) > $(LOGS)/$(1).log 2>&1; then echo $$hash > $(STAMPS)/$(1); \
	  else tail -40 $(LOGS)/$(1).log; echo "$(1): failed"; exit 1; fi; \
	fi
endef

# TECHNOLOGY
tech:
	$(call stage,tech,tech/setup.tcl,tclsh tech/setup.tcl $(TECH_DIR))

# SYNTHESIS
synth: tech
	$(call stage,synth,$(RTL_FILES) tools/synth.tcl $(SDC_FILES) $(TECH_FILES),\
	  $(SYNTH_RUN) $(TECH_DIR) $(FLOW_SDC) $(SYNTH_DIR) $(TOP) $(RTL_FILES))

# Cells by unit, from a synthesis that keeps the units as modules
units: tech
	$(call stage,units,$(RTL_FILES) tools/unit_counts.tcl $(SDC_FILES) $(TECH_FILES),\
	  $(SYNTH_UNITS_RUN) $(TECH_DIR) $(FLOW_SDC) $(BUILD)/units $(TOP) $(RTL_FILES))

# LAYOUT
floorplan: synth
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON),$(PNR_RUN) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(FLOW_DIR)/floorplan.def flow/pdn.tcl $(FLOW_COMMON),$(PNR_RUN) flow/pdn.tcl)

scan_swap: pdn
	$(call stage,scan_swap,$(FLOW_DIR)/pdn.def flow/scan_swap.tcl $(FLOW_COMMON),$(PNR_RUN) flow/scan_swap.tcl)

global_place: scan_swap
	$(call stage,global_place,$(FLOW_DIR)/scan_swap.def flow/global_place.tcl $(FLOW_COMMON),\
	  $(PNR_RUN) flow/global_place.tcl)
	@grep '^stage place' $(LOGS)/global_place.log || true

scan_stitch: global_place
	$(call stage,scan_stitch,$(FLOW_DIR)/global_place.def flow/scan_stitch.tcl $(FLOW_COMMON),\
	  $(PNR_RUN) flow/scan_stitch.tcl)
	@grep '^scan:' $(LOGS)/scan_stitch.log || true

place: scan_stitch
	$(call stage,place,$(FLOW_DIR)/scan_stitch.def flow/detail_place.tcl $(FLOW_COMMON),\
	  $(PNR_RUN) flow/detail_place.tcl)
	@grep '^stage place' $(LOGS)/place.log || true

# CHECKS
equivalence: scan_stitch
	$(call stage,equivalence,$(FLOW_DIR)/scan_stitch.v $(RTL_FILES) $(EQUIV_RUN),\
	  $(EQUIV_RUN) $(TECH_DIR) $(FLOW_DIR)/scan_stitch.v $(SYNTH_DIR)/stages $(BUILD)/equivalence $(RTL_FILES))

ci-flow: scan_stitch
	CHECK_STAGE=scan_stitch $(PNR_RUN) scripts/ci_flow_check.tcl > $(LOGS)/ci_flow_check.log 2>&1 || \
	  { grep -E '^(FAULT|ci flow)' $(LOGS)/ci_flow_check.log; tail -5 $(LOGS)/ci_flow_check.log; exit 1; }
	@grep '^ci flow' $(LOGS)/ci_flow_check.log
	$(MAKE) equivalence

check-floorplan: place
	$(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  { grep -E '^(FAIL|check)' $(LOGS)/check_floorplan.log; exit 1; }
	@grep -E '^(PASS|check)' $(LOGS)/check_floorplan.log

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(LOGS) $(BUILD)/equivalence

# CI
# Every step runs, and the summary line counts the steps that passed and failed.
SIGNOFF := signoff
SIGNOFF_CONFIG := signoff/color_corrector.toml
TEST_PYTHON := /usr/bin/python3
CI_STEPS := ci-signoff ci-model ci-flow check-floorplan ci-early

.PHONY: ci ci-signoff ci-model ci-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Lock, design, testbench and mutants, on the sources alone
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci

ci-model:
	$(TEST_PYTHON) -m pytest -q model

# Constraints and taps on the placed layout, in both modes
ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def
