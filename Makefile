# LEVELS
# The base level, color_corrector, builds in build/. make LEVEL=color_corrector_seg16 builds the
# 16-segment derivative from the same RTL, with CC_SEGMENTS defined as 16, its own flow settings,
# constraints and margin table, in build/seg16.
LEVEL := color_corrector
ifeq ($(LEVEL),color_corrector)
BUILD := build
LEVEL_RTL :=
LEVEL_DEFINES :=
LEVEL_SUFFIX :=
else ifeq ($(LEVEL),color_corrector_seg16)
BUILD := build/seg16
LEVEL_RTL := rtl/color_corrector_seg16.sv
LEVEL_DEFINES := CC_SEGMENTS=16
LEVEL_SUFFIX := _seg16
else
$(error LEVEL is color_corrector or color_corrector_seg16, not $(LEVEL))
endif
TOP := $(LEVEL)
# The derivative wraps the core as u_core, so its flat names carry this prefix.
HIER := $(if $(LEVEL_SUFFIX),u_core.)
LEVEL_SETTINGS := $(if $(LEVEL_SUFFIX),flow/settings$(LEVEL_SUFFIX).tcl)

TECH_DIR := $(BUILD)/tech
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
THREADS := 8

RTL_FILES := rtl/cc_pkg.sv $(filter-out rtl/cc_pkg.sv $(wildcard rtl/*_seg16.sv),$(sort $(wildcard rtl/*.sv))) $(LEVEL_RTL)
SDC_FILES := $(filter-out $(if $(LEVEL_SUFFIX),,constraints/%_seg16.sdc),$(wildcard constraints/*.sdc))
TECH_FILES := $(TECH_DIR)/libs.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc.tcl
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(LEVEL_SETTINGS) tech/stage_margins$(LEVEL_SUFFIX).tsv $(SDC_FILES) \
  $(TECH_FILES)

export BUILD_DIR := $(FLOW_DIR)
export TECH_DIR
export TECH_MARGINS := tech/stage_margins$(LEVEL_SUFFIX).tsv
export FLOW_SDC := constraints/flow$(LEVEL_SUFFIX).sdc
export SYNTH_NETLIST := $(SYNTH_DIR)/synth.v
export FLOW_TOP := $(TOP)
export FLOW_LEVEL_SETTINGS := $(LEVEL_SETTINGS)
export RTL_DEFINES := $(LEVEL_DEFINES)
export FLOW_LEVEL_SUFFIX := $(LEVEL_SUFFIX)
export DESIGN_FILE := $(if $(LEVEL_SUFFIX),designs/$(LEVEL).json,design.json)

include tools/tools.mk
-include tools/sim.mk
-include tb/bench.mk

.PHONY: all tech synth units floorplan pdn scan_swap global_place scan_stitch spares place cts grt route \
  eco spare_swap final ir supply_deck views picture equivalence ci-flow check-floorplan check-floorplan-flipped \
  check-floorplan-unchained clean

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
	$(call stage,tech,tech/setup.tcl tech/layer_capacitance.tsv,tclsh tech/setup.tcl $(TECH_DIR))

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
	$(call stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(wildcard flow/pins_$(TOP).tsv) $(FLOW_COMMON),\
	  $(PNR_RUN) flow/floorplan.tcl)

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

# Spare islands go in after the stitch, so their flops are on no chain. The stage writes the
# spare list, which the checks that count flops read.
spares: scan_stitch
	$(call stage,spares,$(FLOW_DIR)/scan_stitch.def flow/spares.tcl $(FLOW_COMMON),$(PNR_RUN) flow/spares.tcl)
	@grep '^spares:' $(LOGS)/spares.log || true

place: spares
	$(call stage,place,$(FLOW_DIR)/spares.def flow/detail_place.tcl $(FLOW_COMMON),\
	  $(PNR_RUN) flow/detail_place.tcl)
	@grep '^stage place' $(LOGS)/place.log || true

cts: place
	$(call stage,cts,$(FLOW_DIR)/place.def flow/cts.tcl $(FLOW_COMMON),$(PNR_RUN) flow/cts.tcl)
	@grep -E '^stage cts:' $(LOGS)/cts.log || true

grt: cts
	$(call stage,grt,$(FLOW_DIR)/cts.def flow/global_route.tcl $(FLOW_COMMON),$(PNR_RUN) flow/global_route.tcl)
	@grep -E '^(stage grt|grt):' $(LOGS)/grt.log || true

route: grt
	$(call stage,route,$(FLOW_DIR)/grt.def flow/route.tcl $(FLOW_COMMON),$(PNR_RUN) flow/route.tcl)
	@grep -E '^(stage route|route):' $(LOGS)/route.log || true

# The last hold misses on the routed wires are mended by an ECO on the routed database.
eco: route
	$(call stage,eco,$(FLOW_DIR)/route.def flow/eco.tcl $(FLOW_COMMON),$(PNR_RUN) flow/eco.tcl)
	@grep -E '^(stage eco|eco):' $(LOGS)/eco.log || true

# The spare islands take their production masters in place on the routed layout.
spare_swap: eco
	$(call stage,spare_swap,$(FLOW_DIR)/eco.def $(FLOW_DIR)/spares.tsv flow/spare_swap.tcl $(FLOW_COMMON),\
	  $(PNR_RUN) flow/spare_swap.tcl)
	@grep -E '^spare_swap:' $(LOGS)/spare_swap.log || true

# FINAL LAYOUT AND VIEWS
# The GDS merge and the picture run in KLayout, with scripts of their own in flow/.
KLAYOUT := klayout

final: spare_swap
	$(call stage,final,$(FLOW_DIR)/spare_swap.def $(FLOW_DIR)/spare_swap.tsv flow/final.tcl $(FLOW_COMMON),$(PNR_RUN) flow/final.tcl)
	$(call stage,gds,$(FLOW_DIR)/final.def flow/merge_gds.py $(TECH_FILES),\
	  $(KLAYOUT) -zz -r flow/merge_gds.py -rd tech_dir=$(TECH_DIR) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd gds_file=$(FLOW_DIR)/final.gds)
	@grep '^merge_gds' $(LOGS)/gds.log

# The drop stage feeds each rail at the level's landings, written from the final DEF, and fails
# unless they are the points of the sign-off's include.
LANDINGS := signoff/$(TOP).landings.toml

ir: final
	$(call stage,ir,$(FLOW_DIR)/final.def flow/ir_drop.tcl scripts/landings.py $(LANDINGS) $(FLOW_COMMON),\
	  python3 scripts/landings.py $(FLOW_DIR)/final.def build $(FLOW_DIR)/landings --check $(LANDINGS) \
	  && $(PNR_RUN) flow/ir_drop.tcl)
	@grep '^ir:' $(LOGS)/ir.log

# Each rail's current at every landing and its network as a SPICE deck, fed at the landings
supply_deck: ir
	$(call stage,supply_deck,$(FLOW_DIR)/final.def flow/supply_deck.tcl scripts/landing_currents.py $(LANDINGS) \
	  $(FLOW_COMMON),LANDINGS_ROOT=$(FLOW_DIR)/landings $(PNR_RUN) flow/supply_deck.tcl)
	@grep '^supply deck:' $(LOGS)/supply_deck.log

# Each corner's Liberty view is written in a session that reads that corner alone.
VIEW_INPUTS := $(FLOW_DIR)/final.def flow/views.tcl $(FLOW_COMMON)

views: final
	$(call stage,views_ss,$(VIEW_INPUTS),VIEW_CORNER=ss $(PNR_RUN) flow/views.tcl)
	$(call stage,views_tt,$(VIEW_INPUTS),VIEW_CORNER=tt $(PNR_RUN) flow/views.tcl)
	$(call stage,views_ff,$(VIEW_INPUTS),VIEW_CORNER=ff $(PNR_RUN) flow/views.tcl)
	@ls $(FLOW_DIR)/views

# Chip integration receives one folder. Each mode's constraints go into it as plain SDC, which a
# second, clean session reads back. make handoff then checks the LEF and Liberty views.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_INPUTS := $(FLOW_DIR)/final.def $(FLOW_DIR)/views/$(TOP)_ss.spef flow/handoff.tcl $(FLOW_COMMON)
HANDOFF_VIEWS := $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc \
  $(foreach corner,ss tt ff,$(TOP)_$(corner).lib $(TOP)_$(corner).spef)

.PHONY: handoff handoff-folder

# The landing currents at the workload come from the level's last sign-off run.
SIGNOFF_IR := build/signoff/$(TOP)/ir
SUPPLY_VOLTS := 0.7

handoff-folder: views supply_deck
	$(call stage,handoff_func,$(HANDOFF_INPUTS),{ HANDOFF_MODE=func HANDOFF_STEP=write $(PNR_RUN) flow/handoff.tcl \
	  && HANDOFF_MODE=func HANDOFF_STEP=read $(PNR_RUN) flow/handoff.tcl; })
	$(call stage,handoff_shift,$(HANDOFF_INPUTS),{ HANDOFF_MODE=shift HANDOFF_STEP=write $(PNR_RUN) flow/handoff.tcl \
	  && HANDOFF_MODE=shift HANDOFF_STEP=read $(PNR_RUN) flow/handoff.tcl; })
	@grep -h '^handoff sdc .*: read back' $(LOGS)/handoff_func.log $(LOGS)/handoff_shift.log
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/tech $(HANDOFF_DIR)/runs
	cp $(FLOW_DIR)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(addprefix $(FLOW_DIR)/views/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)
	cp $(FLOW_DIR)/spare_list.tsv $(HANDOFF_DIR)/$(TOP)_spares.tsv
	$(if $(HANDOFF_EXTRA),cp $(HANDOFF_EXTRA) $(HANDOFF_DIR))
	cp $(TECH_DIR)/*.tcl $(TECH_MARGINS) $(HANDOFF_DIR)/tech
	cp runs/correlation-*.rst $(HANDOFF_DIR)/runs
	@mkdir -p $(HANDOFF_DIR)/supply
	cp $(LANDING_TABLE) $(HANDOFF_DIR)/supply/$(TOP)_landings.tsv
	@for net in VDD VSS; do \
	  cp $(FLOW_DIR)/supply_landings_$$net.tsv $(HANDOFF_DIR)/supply/$(TOP)_landing_currents_flow_$$net.tsv || exit 1; \
	  gzip -c $(FLOW_DIR)/supply_$$net.sp > $(HANDOFF_DIR)/supply/$(TOP)_supply_$$net.sp.gz || exit 1; \
	  watts=$$(sed -n 's/^Total power *: *//p' $(SIGNOFF_IR)/$$net.log | head -1); \
	  [ -n "$$watts" ] || { echo "handoff: no sign-off drop run of $$net in $(SIGNOFF_IR)"; exit 1; }; \
	  python3 scripts/landing_currents.py $(SIGNOFF_IR)/$$net.current.csv $$net --landings $(LANDING_TABLE) \
	    --total-ma $$(python3 -c "print(1000 * float('$${watts% W}') / $(SUPPLY_VOLTS))") \
	    --out $(HANDOFF_DIR)/supply/$(TOP)_landing_currents_signoff_$$net.tsv || exit 1; \
	done
	@{ echo "commit $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain | wc -l); \
	  if [ $$changes -eq 0 ]; then echo "work tree clean"; else echo "work tree modified ($$changes paths)"; fi; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sed 's|^\./||' | sort | while read -r file; do \
	    printf '%12s  %s  %s\n' $$(stat -c %s "$$file") $$(sha256sum "$$file" | cut -d' ' -f1) "$$file"; done; \
	} > $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

handoff: handoff-folder
	@$(MAKE) --no-print-directory -k -o final -o handoff-folder check-view_lef check-view_liberty check-supply_deck

LAYOUT_PNG := doc/layout$(LEVEL_SUFFIX).png

LANDING_TABLE := $(FLOW_DIR)/landings/flow/landings_$(TOP).tsv

$(LAYOUT_PNG): $(FLOW_DIR)/final.def $(LANDING_TABLE) $(TECH_DIR)/libs.tcl flow/picture.py
	$(KLAYOUT) -zz -r flow/picture.py -rd tech_dir=$(TECH_DIR) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd landings=$(LANDING_TABLE) -rd png_file=$@

picture: ir
	$(MAKE) $(LAYOUT_PNG)
	$(KLAYOUT) -zz -r flow/picture.py -rd tech_dir=$(TECH_DIR) -rd def_file=$(FLOW_DIR)/final.def \
	  -rd clock_png=$(FLOW_DIR)/clock_tree.png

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

# The check must fail on the placed design with one north-row macro turned to R0.
check-floorplan-flipped: place
	$(PNR_RUN) tests/cases/flipped_macro.tcl > $(LOGS)/flipped_macro.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/tests/flipped_macro.odb $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_flipped.log 2>&1
	@grep -q '^FAIL: .* orientation R0, planned R180' $(LOGS)/check_floorplan_flipped.log
	@grep -E '^(FAIL|check)' $(LOGS)/check_floorplan_flipped.log

# The scan part must fail on the placed design, spares in, with one functional flop off its chain.
check-floorplan-unchained: place
	$(PNR_RUN) tests/cases/unchained_flop.tcl > $(LOGS)/unchained_flop.log 2>&1
	! CHECK_DB=$(FLOW_DIR)/tests/unchained_flop.odb $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_unchained.log 2>&1
	@grep -q '^FAIL: 1 of .* scan flops on no chain' $(LOGS)/check_floorplan_unchained.log
	@grep -E '^(FAIL|check)' $(LOGS)/check_floorplan_unchained.log

clean:
	rm -rf $(TECH_DIR) $(SYNTH_DIR) $(FLOW_DIR) $(STAMPS) $(LOGS) $(BUILD)/equivalence

# SIGNOFF
# make signoff builds the layout to GDS and its views, runs the sign-off command and then the
# project's own checks of the targets that the command does not measure. Every check runs, and
# the last line gives the command's verdict and the checks that failed.
include tools/checks.mk

CHECKS_DIR := $(BUILD)/checks
FAULTS_DIR := $(CHECKS_DIR)/faults
FINAL_DB := $(FLOW_DIR)/final.odb
FINAL_NETLIST := $(FLOW_DIR)/final.v
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.tsv
SPARE_LIST := $(FLOW_DIR)/spare_list.tsv
OWN_CHECKS := scan_chains scan_flush reset_x clock_insertion utilization vt_mix cell_list rc_correlation stage_margins \
  route_equivalence
SLACK_VIEWS := signoff estimate synth floorplan place cts grt route
# The estimate view prices the global route that the database keeps from the flow.
ESTIMATE_DB = $(FINAL_DB)

.PHONY: signoff own-checks check-slacks rc-trials layer-rc-fit grid-trials integration-figures own-check-faults $(addprefix check-,$(OWN_CHECKS))

signoff: final views
	@mkdir -p $(CHECKS_DIR)
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record 2>&1 | tee $(CHECKS_DIR)/signoff_run.log
	@rm -f $(CHECKS_DIR)/own_checks.txt
	-@$(MAKE) --no-print-directory -o final own-checks
	@verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(CHECKS_DIR)/signoff_run.log | tail -1); \
	checks=$$(tail -1 $(CHECKS_DIR)/own_checks.txt 2>/dev/null); \
	echo "signoff: $${verdict:-no verdict from the sign-off command}, $${checks:-own checks: no result}"; \
	[ "$$(echo "$$verdict" | cut -d" " -f1-2)" = "SIGNOFF PASS" ] && grep -q '^own checks: ' $(CHECKS_DIR)/own_checks.txt \
	  && ! tail -1 $(CHECKS_DIR)/own_checks.txt | grep -q 'failed:'

# The layout is built by then, so the checks run without looking at its stages again. A check
# that leaves no result line has failed, and one with a row own_checks:LEVEL:CHECK in
# signoff/pending counts as open (scripts/own_checks_summary.sh).
own-checks: final
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/*.result
	-@$(MAKE) --no-print-directory -k -o final $(addprefix check-,$(OWN_CHECKS))
	@scripts/own_checks_summary.sh $(CHECKS_DIR) $(LEVEL) signoff/pending $(OWN_CHECKS)

# $(call own_check,KEY,COMMAND) runs one check with its log in CHECKS_DIR and prints its result
# line. A check that prints none, or exits non-zero after a pass, fails.
define own_check
	@mkdir -p $(CHECKS_DIR)
	@{ $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -E '^$(1): (PASS|FAIL)' $(CHECKS_DIR)/$(1).log | tail -1); \
	if [ -z "$$line" ]; then line="$(1): FAIL no result, exit $$status ($(CHECKS_DIR)/$(1).log)"; \
	elif [ $$status -ne 0 ] && [ "$${line#$(1): PASS}" != "$$line" ]; then \
	  line="$(1): FAIL exit $$status after a pass ($(CHECKS_DIR)/$(1).log)"; fi; \
	echo "$$line" | tee $(CHECKS_DIR)/$(1).result; \
	[ "$${line#$(1): PASS}" != "$$line" ]
endef

# The chains on the final database, the spares in, as the placed design's check traces them
check-scan_chains: final
	$(call own_check,scan_chains,CHECK_DB=$(FINAL_DB) CHECK_SPARES=$(SPARE_LIST) $(PNR_RUN) scripts/check_scan.tcl)

check-scan_flush: final
	$(call own_check,scan_flush,scripts/scan_flush.sh $(FINAL_NETLIST) $(SCAN_CHAINS) $(CHECKS_DIR)/scan_flush $(CHECK_SIM))

check-reset_x: final
	$(call own_check,reset_x,scripts/reset_x.sh $(FINAL_NETLIST) $(CHECKS_DIR)/reset_x $(CHECK_SIM))

check-clock_insertion: final
	$(call own_check,clock_insertion,CHECK_DB=$(FINAL_DB) CHECK_SPARES=$(SPARE_LIST) \
	  CHECK_OUT=$(CHECKS_DIR)/clock_insertion $(PNR_RUN) scripts/check_insertion.tcl)

check-utilization: final
	$(call own_check,utilization,CHECK_DB=$(FINAL_DB) $(PNR_RUN) scripts/check_utilization.tcl)

check-vt_mix: final
	$(call own_check,vt_mix,CHECK_DB=$(FINAL_DB) $(PNR_RUN) scripts/check_vt_mix.tcl)

check-cell_list: final
	$(call own_check,cell_list,CHECK_DB=$(FINAL_DB) $(PNR_RUN) scripts/check_cell_list.tcl)

# Setup slack of the routed sign-off view's 200 worst endpoints in every view that the two
# comparisons read. Old files go first, so a view that fails leaves none behind.
check-slacks: final
	@rm -rf $(CHECKS_DIR)/slacks
	@mkdir -p $(CHECKS_DIR)/slacks
	@for view in $(SLACK_VIEWS); do \
	  db=$$([ $$view = estimate ] && echo $(ESTIMATE_DB) || echo $(FINAL_DB)); \
	  CHECK_STAGE=$$view CHECK_DB=$$db CHECK_OUT=$(CHECKS_DIR)/slacks $(PNR_RUN) scripts/endpoint_slacks.tcl \
	    > $(CHECKS_DIR)/slacks/$$view.log 2>&1 || rm -f $(CHECKS_DIR)/slacks/$$view.tsv; \
	  grep '^endpoint slacks' $(CHECKS_DIR)/slacks/$$view.log || \
	    echo "endpoint slacks: $$view failed ($(CHECKS_DIR)/slacks/$$view.log)"; \
	done

check-rc_correlation: check-slacks
	$(call own_check,rc_correlation,python3 scripts/compare_slacks.py rc $(CHECKS_DIR)/slacks)

# Estimates under other wire settings against the same extracted slacks (runs/correlation-2.rst)
rc-trials: check-slacks
	CHECK_DB=$(FINAL_DB) CHECK_OUT=$(CHECKS_DIR)/slacks $(PNR_RUN) scripts/wire_rc_trials.tcl > $(CHECKS_DIR)/rc_trials.log 2>&1
	@grep -E '^(trial|extracted|nets of)' $(CHECKS_DIR)/rc_trials.log

# Each routing layer's capacitance per um on the routed layout, for tech/layer_capacitance.tsv
layer-rc-fit: check-slacks
	CHECK_DB=$(FINAL_DB) CHECK_OUT=$(CHECKS_DIR)/slacks $(PNR_RUN) scripts/layer_rc_fit.tcl > $(CHECKS_DIR)/layer_rc_fit.log 2>&1
	python3 scripts/layer_rc_fit.py $(CHECKS_DIR)/slacks/layer_wire.tsv

# The flow's own drop with the grid rebuilt in place at other M5 strap counts (doc/plan.rst,
# section Power grid)
GRID_COUNTS := 22 24 26 28

grid-trials: ir
	scripts/grid_trials.sh $(FINAL_DB) $(FLOW_DIR)/ir_tt.spef $(CHECKS_DIR)/grid_trials '$(GRID_COUNTS)' $(PNR_RUN)

# The flow's drop fed at the landings of other stripe pitches, each with the widest stripes that
# the pad layer's rules allow (doc/plan.rst, section Supply landings)
LANDING_PITCHES := 12 16 20 22 24 26 28 30 32 34 36 40

.PHONY: landing-trials
landing-trials: ir
	@rm -rf $(CHECKS_DIR)/landing_trials && mkdir -p $(CHECKS_DIR)/landing_trials
	@for pitch in $(LANDING_PITCHES); do \
	  python3 scripts/landings.py $(FLOW_DIR)/final.def trial $(CHECKS_DIR)/landing_trials/p$$pitch --pitch $$pitch \
	    --width widest | tail -1 | sed 's/, written to.*//' || exit 1; \
	done
	CHECK_DB=$(FINAL_DB) TRIAL_SPEF=$(FLOW_DIR)/ir_tt.spef TRIAL_DIR=$(CHECKS_DIR)/landing_trials \
	  TRIAL_PITCHES='$(LANDING_PITCHES)' $(PNR_RUN) scripts/landing_trials.tcl > $(CHECKS_DIR)/landing_trials.log 2>&1
	@grep '^trial' $(CHECKS_DIR)/landing_trials.log

# Further draws of the sign-off's DRC windows on the level's GDS, each with its own seed and
# folder, DRC_PARALLEL at a time. A whole sign-off run draws seed 1. The windows' GDS copies go
# after each draw, since the report keeps the verdict and every marker.
DRC_SEEDS := 2 3 4 5 6 7 8 9 10 11
DRC_JOBS := 3
DRC_PARALLEL := 2

.PHONY: drc-draws
drc-draws: final
	@mkdir -p $(BUILD)/signoff
	@sha256sum $(FLOW_DIR)/final.gds
	@echo $(DRC_SEEDS) | tr ' ' '\n' | xargs -P $(DRC_PARALLEL) -I{} sh -c '\
	  $(SIGNOFF) run $(SIGNOFF_CONFIG) --only drc --seed {} -j $(DRC_JOBS) --out $(BUILD)/signoff/drc-{} \
	    > $(BUILD)/signoff/drc-{}.log 2>&1; \
	  rm -f $(BUILD)/signoff/drc-{}/drc/window*.gds; \
	  echo "drc draw {}: $$(grep -E "^(PASS|FAIL) +drc" $(BUILD)/signoff/drc-{}.log || echo "no result ($(BUILD)/signoff/drc-{}.log)")"'

# Figures of doc/integration.rst, in both modes at SS, TT and FF
integration-figures: final
	@rm -rf $(CHECKS_DIR)/integration
	@mkdir -p $(CHECKS_DIR)/integration
	@for mode in func shift; do for corner in ss tt ff; do \
	  log=$(CHECKS_DIR)/integration/$${mode}_$$corner.log; \
	  CHECK_DB=$(FINAL_DB) CHECK_OUT=$(CHECKS_DIR)/integration CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_THREADS=$(THREADS) $(PNR_RUN) scripts/integration_timing.tcl > $$log 2>&1 \
	    || { tail -5 $$log; echo "integration figures: $$mode $$corner failed ($$log)"; exit 1; }; \
	  grep -E '^(arrival|ports|hold|scan_en) ' $$log; \
	done; done
	python3 scripts/pin_map.py $(FLOW_DIR)/final.def

check-stage_margins: check-slacks
	$(call own_check,stage_margins,python3 scripts/compare_slacks.py margins $(CHECKS_DIR)/slacks $(TECH_MARGINS))

# The proof runs on a copy of the netlist without the listed cells that are still unused
# (scripts/strip_spares.py).
# $(call open_spares_proof,NETLIST,WORK)
open_spares_proof = python3 scripts/strip_spares.py $(TECH_DIR) $(SPARE_LIST) $(1) $(2)/open_spares.v \
  && $(EQUIV_RUN) $(TECH_DIR) $(2)/open_spares.v $(SYNTH_DIR)/stages $(2)/proof $(RTL_FILES)

check-route_equivalence: final
	$(call own_check,route_equivalence,mkdir -p $(CHECKS_DIR)/equivalence \
	  && $(call open_spares_proof,$(FINAL_NETLIST),$(CHECKS_DIR)/equivalence) \
	  && echo "route_equivalence: PASS $(FINAL_NETLIST) without its unused spare cells proved equal to the RTL\
	    with scan_en at 0" \
	  || echo "route_equivalence: FAIL no proof that $(FINAL_NETLIST) without its unused spare cells equals the RTL")

# The hand-off views against the routed layout. make handoff runs these two, make signoff does not.
.PHONY: check-view_lef check-view_liberty check-supply_deck

check-view_lef: handoff-folder
	$(call own_check,view_lef,python3 scripts/check_view_lef.py $(HANDOFF_DIR)/$(TOP).lef $(FLOW_DIR)/final.def)

check-view_liberty: handoff-folder
	$(call own_check,view_liberty,CHECK_DB=$(FINAL_DB) CHECK_THREADS=$(THREADS) python3 scripts/check_view_liberty.py \
	  '$(PNR_RUN)' $(HANDOFF_DIR) $(CHECKS_DIR)/view_liberty)

# Each rail's deck against its landings and the power that the stage reported
check-supply_deck: supply_deck
	$(call own_check,supply_deck,ok=1; for net in VDD VSS; do \
	  milliwatts=$$(sed -n "s/^supply deck: $$net .* power \([0-9.]*\) mW.*/\1/p" $(LOGS)/supply_deck.log); \
	  python3 scripts/check_supply_deck.py $(FLOW_DIR)/supply_$$net.sp $$net --landings $(LANDING_TABLE) \
	    --total-ma $$(python3 -c "print(float('$$milliwatts') / $(SUPPLY_VOLTS))") || ok=0; \
	done; [ $$ok = 1 ])

# BAD INPUTS OF THE OWN CHECKS
# Each check must fail on its bad input from tests/cases/, and the slack comparisons must also
# pass on a case that meets them. Where TEXT is given, the result line must also hold it.
# $(call fault,KEY,NAME,COMMAND,EXPECTED[,TEXT])
define fault
	@mkdir -p $(FAULTS_DIR)
	@{ $(3); } > $(FAULTS_DIR)/$(2).log 2>&1; \
	line=$$(grep -E '^$(1): (PASS|FAIL)' $(FAULTS_DIR)/$(2).log | tail -1); \
	if [ "$${line#$(1): $(4)}" != "$$line" ] && echo "$$line" | grep -qF -- '$(5)'; then \
	  echo "$(2): $(4) as it must, $$line"; \
	else echo "$(2): NOT $(4)$(if $(5), on '$(5)') ($(FAULTS_DIR)/$(2).log)"; exit 1; fi
endef

# A spare scan flop of a clk island taken by an ECO on the final database, in three steps: with
# its clock still tied both checks fail, clocked from a clk leaf net the insertion check passes
# and the scan check fails, and spliced into a clk chain both pass.
# $(call eco_spare_flop,STEP) and $(call eco_spare_db,STEP)
eco_spare_flop = CHECK_DB=$(FINAL_DB) CHECK_SPARES=$(SPARE_LIST) CHECK_OUT=$(FAULTS_DIR) CHECK_STEP=$(1) \
  $(PNR_RUN) tests/cases/eco_spare_flop.tcl
eco_spare_db = $(FAULTS_DIR)/tests/eco_spare_flop_$(1).odb

.PHONY: eco-spare-faults
eco-spare-faults: final
	$(call fault,clock_insertion,eco_unclocked_insertion,$(call eco_spare_flop,unclocked) \
	  && CHECK_DB=$(call eco_spare_db,unclocked) CHECK_SPARES=$(SPARE_LIST) CHECK_OUT=$(FAULTS_DIR) \
	  $(PNR_RUN) scripts/check_insertion.tcl,FAIL,clock pins are clocked)
	$(call fault,scan_chains,eco_unclocked_scan,CHECK_DB=$(call eco_spare_db,unclocked) CHECK_SPARES=$(SPARE_LIST) \
	  $(PNR_RUN) scripts/check_scan.tcl,FAIL,scan flops on no chain)
	$(call fault,clock_insertion,eco_unchained_insertion,$(call eco_spare_flop,unchained) \
	  && CHECK_DB=$(call eco_spare_db,unchained) CHECK_SPARES=$(SPARE_LIST) CHECK_OUT=$(FAULTS_DIR) \
	  $(PNR_RUN) scripts/check_insertion.tcl,PASS)
	$(call fault,scan_chains,eco_unchained_scan,CHECK_DB=$(call eco_spare_db,unchained) CHECK_SPARES=$(SPARE_LIST) \
	  $(PNR_RUN) scripts/check_scan.tcl,FAIL,scan flops on no chain)
	$(call fault,clock_insertion,eco_spliced_insertion,$(call eco_spare_flop,spliced) \
	  && CHECK_DB=$(call eco_spare_db,spliced) CHECK_SPARES=$(SPARE_LIST) CHECK_OUT=$(FAULTS_DIR) \
	  $(PNR_RUN) scripts/check_insertion.tcl,PASS)
	$(call fault,scan_chains,eco_spliced_scan,CHECK_DB=$(call eco_spare_db,spliced) CHECK_SPARES=$(SPARE_LIST) \
	  $(PNR_RUN) scripts/check_scan.tcl,PASS)

# The total that a rail's deck must draw, in mA, from the supply deck stage's log
deck_total = $$(python3 -c "print(float('$$(sed -n 's/^supply deck: $(1) .* power \([0-9.]*\) mW.*/\1/p' \
  $(LOGS)/supply_deck.log)') / $(SUPPLY_VOLTS))")

.PHONY: cell-list-faults
cell-list-faults: final
	$(call fault,cell_list,xp33_spare,CHECK_DB=$(FINAL_DB) CHECK_OUT=$(FAULTS_DIR) CHECK_SPARES=$(SPARE_LIST) \
	  $(PNR_RUN) tests/cases/xp33_spare.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/xp33_spare.odb $(PNR_RUN) scripts/check_cell_list.tcl,FAIL)
	$(call fault,cell_list,x2_below_gate,CHECK_DB=$(FINAL_DB) CHECK_OUT=$(FAULTS_DIR) $(PNR_RUN) tests/cases/x2_below_gate.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/x2_below_gate.odb $(PNR_RUN) scripts/check_cell_list.tcl,FAIL)
	$(call fault,cell_list,spare_on_clock,CHECK_DB=$(FINAL_DB) CHECK_OUT=$(FAULTS_DIR) CHECK_SPARES=$(SPARE_LIST) \
	  $(PNR_RUN) tests/cases/spare_on_clock.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/spare_on_clock.odb $(PNR_RUN) scripts/check_cell_list.tcl,FAIL)

own-check-faults: final views supply_deck eco-spare-faults cell-list-faults
	$(call fault,scan_flush,scan_gate_off,sed -f tests/cases/scan_gate_off.sed $(FINAL_NETLIST) \
	  > $(FAULTS_DIR)/scan_gate_off.v && scripts/scan_flush.sh $(FAULTS_DIR)/scan_gate_off.v $(SCAN_CHAINS) \
	  $(FAULTS_DIR)/scan_gate_off $(CHECK_SIM),FAIL)
	$(call fault,scan_flush,long_chain,awk -f tests/cases/long_chain.awk $(SCAN_CHAINS) > $(FAULTS_DIR)/long_chain.tsv \
	  && scripts/scan_flush.sh $(FINAL_NETLIST) $(FAULTS_DIR)/long_chain.tsv $(FAULTS_DIR)/long_chain $(CHECK_SIM),FAIL)
	$(call fault,scan_flush,macro_enabled,awk -f tests/cases/macro_enabled.awk $(FINAL_NETLIST) \
	  > $(FAULTS_DIR)/macro_enabled.v && scripts/scan_flush.sh $(FAULTS_DIR)/macro_enabled.v $(SCAN_CHAINS) \
	  $(FAULTS_DIR)/macro_enabled $(CHECK_SIM),FAIL)
	$(call fault,reset_x,held_flop,awk -v 'flop=$(HIER)u_lane0.u_clip.valid_stage[1]' -f tests/cases/held_flop.awk \
	  $(FINAL_NETLIST) > $(FAULTS_DIR)/held_flop.v \
	  && scripts/reset_x.sh $(FAULTS_DIR)/held_flop.v $(FAULTS_DIR)/held_flop $(CHECK_SIM),FAIL)
	$(call fault,clock_insertion,no_tree,CHECK_DB=$(FLOW_DIR)/place.odb CHECK_OUT=$(FAULTS_DIR) \
	  $(PNR_RUN) scripts/check_insertion.tcl,FAIL)
	$(call fault,clock_insertion,slow_clock_root,CHECK_OUT=$(FAULTS_DIR) $(PNR_RUN) tests/cases/slow_clock_root.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/slow_clock_root.odb CHECK_OUT=$(FAULTS_DIR) $(PNR_RUN) scripts/check_insertion.tcl,FAIL)
	$(call fault,utilization,crowded_core,CHECK_DB=$(FINAL_DB) CHECK_OUT=$(FAULTS_DIR) $(PNR_RUN) tests/cases/crowded_core.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/crowded_core.odb $(PNR_RUN) scripts/check_utilization.tcl,FAIL)
	$(call fault,vt_mix,slvt_swap,CHECK_DB=$(FINAL_DB) CHECK_OUT=$(FAULTS_DIR) $(PNR_RUN) tests/cases/slvt_swap.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/slvt_swap.odb $(PNR_RUN) scripts/check_vt_mix.tcl,FAIL)
	$(call fault,rc_correlation,slacks_far_rc,python3 scripts/compare_slacks.py rc tests/cases/slacks_far,FAIL)
	$(call fault,rc_correlation,slacks_close_rc,python3 scripts/compare_slacks.py rc tests/cases/slacks_close,PASS)
	$(call fault,stage_margins,slacks_far_margins,python3 scripts/compare_slacks.py margins tests/cases/slacks_far \
	  $(TECH_MARGINS),FAIL)
	$(call fault,stage_margins,slacks_close_margins,python3 scripts/compare_slacks.py margins tests/cases/slacks_close \
	  $(TECH_MARGINS),PASS)
	$(call fault,route_equivalence,inverted_output,awk -f tests/cases/inverted_output.awk $(FINAL_NETLIST) \
	  > $(FAULTS_DIR)/inverted_output.v && mkdir -p $(FAULTS_DIR)/inverted_output \
	  && $(call open_spares_proof,$(FAULTS_DIR)/inverted_output.v,$(FAULTS_DIR)/inverted_output) \
	  && echo "route_equivalence: PASS" || echo "route_equivalence: FAIL",FAIL)
	$(call fault,route_equivalence,unclocked_flop_netlist,awk -v 'flop=$(HIER)u_lane0.u_clip.valid_stage[1]' \
	  -f tests/cases/unclocked_flop.awk $(FINAL_NETLIST) > $(FAULTS_DIR)/unclocked_flop.v \
	  && mkdir -p $(FAULTS_DIR)/unclocked_flop \
	  && $(call open_spares_proof,$(FAULTS_DIR)/unclocked_flop.v,$(FAULTS_DIR)/unclocked_flop) \
	  && echo "route_equivalence: PASS" || echo "route_equivalence: FAIL",FAIL)
	$(call fault,clock_insertion,unclocked_flop,CHECK_DB=$(FINAL_DB) CHECK_OUT=$(FAULTS_DIR) \
	  CHECK_FLOP='$(HIER)u_lane0.u_clip.valid_stage[1]' $(PNR_RUN) tests/cases/unclocked_flop.tcl \
	  && CHECK_DB=$(FAULTS_DIR)/tests/unclocked_flop.odb CHECK_SPARES=$(SPARE_LIST) CHECK_OUT=$(FAULTS_DIR) \
	  $(PNR_RUN) scripts/check_insertion.tcl,FAIL)
	$(call fault,supply_deck,unfed_point,awk -v size=1600 -f tests/cases/unfed_point.awk $(FLOW_DIR)/supply_VDD.sp \
	  > $(FAULTS_DIR)/unfed_point.sp && python3 scripts/check_supply_deck.py $(FAULTS_DIR)/unfed_point.sp VDD \
	  --landings $(LANDING_TABLE) --total-ma $(call deck_total,VDD),FAIL)
	$(call fault,supply_deck,scaled_sinks,awk -f tests/cases/scaled_sinks.awk $(FLOW_DIR)/supply_VSS.sp \
	  > $(FAULTS_DIR)/scaled_sinks.sp && python3 scripts/check_supply_deck.py $(FAULTS_DIR)/scaled_sinks.sp VSS \
	  --landings $(LANDING_TABLE) --total-ma $(call deck_total,VSS),FAIL)
	$(call fault,view_lef,shifted_pin,awk -v 'pin=vid_out_tdata[3]' -f tests/cases/shifted_pin.awk \
	  $(FLOW_DIR)/views/$(TOP).lef > $(FAULTS_DIR)/shifted_pin.lef \
	  && python3 scripts/check_view_lef.py $(FAULTS_DIR)/shifted_pin.lef $(FLOW_DIR)/final.def,FAIL)
	$(call fault,view_liberty,scaled_arc,awk -v 'pin=vid_out_tdata[21]' -f tests/cases/scaled_arc.awk \
	  $(FLOW_DIR)/views/$(TOP)_ss.lib > $(FAULTS_DIR)/scaled_arc.lib \
	  && CHECK_DB=$(FINAL_DB) CHECK_THREADS=$(THREADS) python3 scripts/check_view_liberty.py '$(PNR_RUN)' \
	  $(FLOW_DIR)/views $(FAULTS_DIR)/scaled_arc --lib ss=$(FAULTS_DIR)/scaled_arc.lib,FAIL)

# CI
# Both levels run side by side, each in its own build folder with half the cores. Every step
# runs, and the summary line counts the steps that passed and failed.
SIGNOFF := signoff
SIGNOFF_JOBS := 6
SIGNOFF_CONFIG := signoff/$(TOP).toml
TEST_PYTHON := /usr/bin/python3
CI_THREADS := 7
CI_LEVELS := color_corrector color_corrector_seg16
CI_STEPS := ci-signoff bench-faults ci-flow check-floorplan check-floorplan-unchained ci-early ci-spares \
  $(if $(LEVEL_SUFFIX),,ci-model)

.PHONY: ci ci-level ci-signoff ci-model ci-early ci-spares

ci:
	@mkdir -p build/ci
	@for level in $(CI_LEVELS); do \
	  $(MAKE) --no-print-directory ci-level LEVEL=$$level THREADS=$(CI_THREADS) > build/ci/$$level.log 2>&1 & \
	done; wait
	@for level in $(CI_LEVELS); do echo "== $$level"; cat build/ci/$$level.log; done
	@failed=$$(cat build/ci/*.log | grep -c '^ci: .* FAILED in'); \
	passed=$$(cat build/ci/*.log | grep -c '^ci: .* passed in'); \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$(( $(words $(CI_LEVELS)) * 7 + 1 )) ]

ci-level:
	@for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; else result=FAILED; fi; \
	  echo "ci: $(LEVEL) $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done

# Lock, design, testbench and mutants, on the sources alone
ci-signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-model:
	$(TEST_PYTHON) -m pytest -q model
	scripts/test_own_checks_summary.sh

# Constraints and taps on the placed layout, in both modes
ci-early: place
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# The final layout with the spares swapped: the cell list and scan checks pass on it, and fail on
# the cell list's bad inputs and on a spare flop that an ECO connects but leaves off its chain
ci-spares: final
	$(MAKE) --no-print-directory check-cell_list check-scan_chains cell-list-faults eco-spare-faults
