# CHANGE ECO1 ON THE RELEASED LAYOUT
# The change is made on spares alone, on each level's database of release 1.2.1 as make rebuilds it,
# in $(ECO_DIR), where eco/eco1/source.mk makes the patched copy of the sources.
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
ECO_GATES := eco/eco1/gates_$(TOP).tsv
ECO_PATCH := eco/eco1/patch_$(TOP).tsv
ECO_START := $(ECO_DIR)/start.def
ECO_START_RECORD := eco/eco1/start.tsv
ECO_LAYOUT_NAME := $(if $(LEVEL_SUFFIX),seg16-10,route-13)
ECO_ENV := BUILD_DIR=$(ECO_FLOW_DIR) ECO_FLOW_DIR=$(ECO_FLOW_DIR)
ECO_TECH_LEF = $(shell echo 'source $(TECH_DIR)/libs.tcl; puts $$tech_lef' | tclsh)

.PHONY: eco1-start eco1-start-fault eco1-synth eco1-derive eco1-layout eco1-views eco1-timing eco1-own-checks \
  eco1-frozen eco1-handoff

# START DATABASE
# Masks made for another database fit no wafer of this one, so the change starts only from the
# release's final DEF and GDS, the GDS compared with the dates of its records masked.
eco1-start: final
	@mkdir -p $(ECO_DIR)
	$(call stage,eco1_start,$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(ECO_START_RECORD) eco/check_start.py eco/gds_hash.py,\
	  python3 eco/check_start.py $(TOP) $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(ECO_START_RECORD) $(ECO_START))
	@grep '^eco start' $(LOGS)/eco1_start.log

# The comparison must stop on the release's DEF with one byte changed.
eco1-start-fault: final
	@mkdir -p $(ECO_DIR)/faults
	sed '0,/^DIEAREA ( 0 0 )/s//DIEAREA ( 1 0 )/' $(FLOW_DIR)/final.def > $(ECO_DIR)/faults/one_byte.def
	@cmp -l $(FLOW_DIR)/final.def $(ECO_DIR)/faults/one_byte.def | wc -l | grep -qx 1 || { echo "eco start fault: not one byte"; exit 1; }
	@if python3 eco/check_start.py $(TOP) $(ECO_DIR)/faults/one_byte.def $(FLOW_DIR)/final.gds $(ECO_START_RECORD) \
	  > $(ECO_DIR)/faults/one_byte.log 2>&1; then echo "eco start fault: NOT stopped on one changed byte"; exit 1; fi
	@echo "eco start fault: stopped as it must, $$(grep '^eco start' $(ECO_DIR)/faults/one_byte.log)"

# SYNTHESIS OF THE PATCHED COPY
# The command's equiv check compares the changed netlist with it, and the own proof takes its stages.
eco1-synth: eco1-source tech
	$(call stage,eco1_synth,$(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES) $(TECH_FILES),\
	  $(SYNTH_RUN) $(TECH_DIR) $(FLOW_SDC) $(ECO_DIR)/synth $(TOP) $(ECO_RTL_FILES))

# SPARES
# The committed patch table names each spare that the change takes and the nets that it joins. It
# must be what eco/derive_spares.py chooses on the start database.
eco1-derive: eco1-start
	python3 eco/derive_spares.py $(ECO_GATES) $(ECO_START) $(FLOW_DIR)/spare_list.tsv $(ECO_DIR)/patch.tsv \
	  --source "the final DEF of release 1.2.1 ($(ECO_LAYOUT_NAME))"
	@diff $(ECO_PATCH) $(ECO_DIR)/patch.tsv > /dev/null || { echo "eco derive: $(ECO_PATCH) is not the derived table"; exit 1; }
	@echo "eco derive: $(ECO_PATCH) is the derived table"

# LAYOUT
# Connections, a route of the changed nets alone, their wires spliced into the start DEF, and the
# final database, netlist and GDS of the changed layout.
eco1-layout: eco1-derive
	@mkdir -p $(ECO_FLOW_DIR)
	$(call stage,eco1_connect,$(ECO_START) $(ECO_PATCH) eco/connect.tcl $(FLOW_COMMON),\
	  ECO_START=$(ECO_START) ECO_PATCH=$(ECO_PATCH) $(ECO_ENV) $(PNR_RUN) eco/connect.tcl)
	@grep '^eco connect' $(LOGS)/eco1_connect.log
	$(call stage,eco1_route,$(ECO_FLOW_DIR)/connect.def $(ECO_FLOW_DIR)/changed_nets.txt eco/route_alone.tcl $(FLOW_COMMON),\
	  $(ECO_ENV) $(PNR_RUN) eco/route_alone.tcl)
	@grep '^eco route' $(LOGS)/eco1_route.log
	$(call stage,eco1_final,$(ECO_START) $(ECO_FLOW_DIR)/route_alone.def $(ECO_FLOW_DIR)/changed_nets.txt \
	  $(FLOW_DIR)/spare_list.tsv eco/splice_def.py eco/finish.tcl $(FLOW_COMMON),\
	  python3 eco/splice_def.py $(ECO_START) $(ECO_FLOW_DIR)/route_alone.def $(ECO_FLOW_DIR)/changed_nets.txt \
	  --lef $(ECO_TECH_LEF) --layers $(ECO_FLOW_DIR)/mask_layers.tsv \
	  $(ECO_FLOW_DIR)/final.def && ECO_SPARES=$(FLOW_DIR)/spare_list.tsv $(ECO_ENV) $(PNR_RUN) eco/finish.tcl)
	@grep -E '^(splice_def|eco finish)' $(LOGS)/eco1_final.log
	$(call stage,eco1_gds,$(ECO_FLOW_DIR)/final.def flow/merge_gds.py $(TECH_FILES),\
	  $(KLAYOUT) -zz -r flow/merge_gds.py -rd tech_dir=$(TECH_DIR) -rd def_file=$(ECO_FLOW_DIR)/final.def \
	  -rd gds_file=$(ECO_FLOW_DIR)/final.gds)
	@grep '^merge_gds' $(LOGS)/eco1_gds.log

# The views, the drop and the supply deck of the changed layout, by the level's own stages
ECO_STAGE_VARS := FLOW_DIR=$(ECO_FLOW_DIR) STAMPS=$(ECO_STAMPS) LOGS=$(ECO_LOGS)

eco1-views: eco1-layout
	@$(MAKE) --no-print-directory -o final $(ECO_STAGE_VARS) views supply_deck

# Setup at SS and hold at FF, in both modes, of every endpoint in the fan-out of a changed net, on
# the start database and on the changed one. Those behind the new gates and rewired pins are listed
# apart.
ECO_LIB_FLAGS = $$(echo 'source $(TECH_DIR)/libs.tcl; foreach lib $$tech_libs(ss) {puts -nonewline "--lib $$lib "}' | tclsh)

eco1-timing: eco1-layout
	@rm -rf $(ECO_DIR)/timing && mkdir -p $(ECO_DIR)/timing
	python3 eco/fanout_endpoints.py $(ECO_FLOW_DIR)/changed_nets.txt $(ECO_DIR)/timing/endpoints.txt \
	  --netlist $(FLOW_DIR)/final.v --netlist $(ECO_FLOW_DIR)/final.v $(ECO_LIB_FLAGS)
	python3 eco/fanout_endpoints.py $(ECO_FLOW_DIR)/changed_nets.txt $(ECO_DIR)/timing/logic_endpoints.txt \
	  --netlist $(ECO_FLOW_DIR)/final.v $(ECO_LIB_FLAGS) --new-only
	@for mode in func shift; do for corner in ss ff; do for layout in start changed; do \
	  db=$$([ $$layout = start ] && echo $(FLOW_DIR)/final.odb || echo $(ECO_FLOW_DIR)/final.odb); \
	  log=$(ECO_DIR)/timing/$${layout}_$${mode}_$$corner.log; \
	  CHECK_DB=$$db CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_LAYOUT=$$layout CHECK_OUT=$(ECO_DIR)/timing \
	    CHECK_ENDPOINTS=$(ECO_DIR)/timing/endpoints.txt $(PNR_RUN) eco/endpoint_timing.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep '^eco timing' $$log; \
	done; done; done
	python3 eco/endpoint_margins.py $(ECO_DIR)/timing $(TECH_MARGINS) --logic $(ECO_DIR)/timing/logic_endpoints.txt \
	  | tee $(ECO_DIR)/timing/margins.txt

# OWN CHECKS
# The project's checks read the changed database, its spare list, the patched copy's RTL and
# design file, and the synthesis of the patched copy for the proof's stages. The changed database
# is read from its DEF and keeps no global route, so the pre-route estimate that the RC check
# compares with is the start database's, which differs from it in the changed ring nets alone.
ECO_CHECK_VARS := SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) CHECKS_DIR=$(ECO_DIR)/checks FINAL_DB=$(ECO_FLOW_DIR)/final.odb \
  FINAL_NETLIST=$(ECO_FLOW_DIR)/final.v SPARE_LIST=$(ECO_FLOW_DIR)/spare_list.tsv 'RTL_FILES=$(ECO_RTL_FILES)' \
  SYNTH_DIR=$(ECO_DIR)/synth SYNTH_NETLIST=$(SYNTH_NETLIST) DESIGN_FILE=$(ECO_DESIGN_FILE) \
  ESTIMATE_DB=$(FLOW_DIR)/final.odb

eco1-own-checks: eco1-layout eco1-synth eco1-source
	@$(MAKE) --no-print-directory -o final $(ECO_CHECK_VARS) own-checks

# The command's frozen check of the change alone, in a folder of its own
eco1-frozen: eco1-layout eco1-synth eco1-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only frozen --out $(BUILD)/signoff/eco1-frozen

# HAND-OFF
# The folder of release 1.3, with the spare list without the used spares and the mask layers that
# the change touches
eco1-handoff: eco1-views
	@$(MAKE) --no-print-directory -o final -o views -o supply_deck $(ECO_STAGE_VARS) HANDOFF_DIR=$(ECO_DIR)/handoff \
	  SIGNOFF_IR=build/signoff/$(TOP)_eco1/ir 'HANDOFF_EXTRA=$(ECO_PATCH) $(ECO_FLOW_DIR)/mask_layers.tsv' handoff

# BAD INPUT OF THE FROZEN CHECK
# The change configuration's fault: one net beside the change that the change does not name,
# routed again on the changed layout in the same way, which the frozen check must fail.
ECO_FAULT_NET := $(if $(LEVEL_SUFFIX),_126677_,_118542_)

.PHONY: eco1-fault-reroute
eco1-fault-reroute:
	echo $(ECO_FAULT_NET) > $(ECO_FLOW_DIR)/fault_nets.txt
	ECO_ROUTE_IN=$(ECO_FLOW_DIR)/final.def ECO_ROUTE_NETS=$(ECO_FLOW_DIR)/fault_nets.txt \
	  ECO_ROUTE_OUT=$(ECO_FLOW_DIR)/fault_route.def $(ECO_ENV) $(PNR_RUN) eco/route_alone.tcl > $(ECO_FLOW_DIR)/fault_route.log 2>&1
	python3 eco/splice_def.py $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/fault_route.def $(ECO_FLOW_DIR)/fault_nets.txt \
	  --lef $(ECO_TECH_LEF) $(ECO_FLOW_DIR)/fault.def
	mv $(ECO_FLOW_DIR)/fault.def $(ECO_FLOW_DIR)/final.def

# SIGN-OFF OF THE CHANGE
# The command runs on the change's configuration, and the own checks on the changed database.
signoff: eco1-views eco1-synth eco1-source
	@$(MAKE) --no-print-directory -o final -o views $(ECO_CHECK_VARS) signoff-1.2.1
