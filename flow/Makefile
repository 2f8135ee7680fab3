FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

DESIGN_JSON ?= design.json
FLOW_BUILD ?= build/flow
NUM_CLASSES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# synthesis
SYNTH_VT ?= LVT
CLOCK_PERIOD ?= 1176
ABC_SCRIPT ?=
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

FLOW_ENV = QT_QPA_PLATFORM=offscreen TOP=$(TOP) RESULTS_DIR=$(FLOW_BUILD) REPORTS_DIR=$(FLOW_BUILD)/reports \
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)"
OPENROAD = openroad -no_init -exit -threads 4

# A stage runs again only when the hash of its inputs changes. The stamp is rewritten only then, so dates
# alone never start a stage.
define hash_stamp
	@mkdir -p $(dir $@) $(FLOW_BUILD)/logs
	@{ echo '$(1)'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): $(FLOW_BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/$(1).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_BUILD)/logs/$(1).log
endef

.PHONY: synth floorplan place check_floorplan clean_flow FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb

$(FLOW_BUILD)/1_synth.hash: FORCE
	$(call hash_stamp,$(TOP) $(NUM_CLASSES) $(SYNTH_VT) $(CLOCK_PERIOD) $(ABC_SCRIPT) $(DONT_USE_CELLS) $(RTL_FILES),\
		$(DESIGN_JSON) $(RTL_FILES) $(ABC_SCRIPT) $(FLOW_DIR)/synth.tcl)

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.hash
	@mkdir -p $(FLOW_BUILD)/logs
	@sha256sum $(RTL_FILES) > $(FLOW_BUILD)/logs/1_synth.rtl
	$(call run_stage,1_synth,$(FLOW_ENV) RTL_FILES="$(RTL_FILES)" NUM_CLASSES=$(NUM_CLASSES) SYNTH_VT="$(SYNTH_VT)" \
		CLOCK_PERIOD=$(CLOCK_PERIOD) ABC_SCRIPT="$(ABC_SCRIPT)" yosys -c $(FLOW_DIR)/synth.tcl)

$(FLOW_BUILD)/2_floorplan.hash: $(FLOW_BUILD)/1_synth.v FORCE
	$(call hash_stamp,$(DONT_USE_CELLS),$(FLOW_BUILD)/1_synth.v $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.hash
	$(call run_stage,2_floorplan,$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/3_place.hash: $(FLOW_BUILD)/2_floorplan.odb FORCE
	$(call hash_stamp,$(DONT_USE_CELLS),$(FLOW_BUILD)/2_floorplan.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/place.tcl \
		constraints/flow.sdc constraints/func.sdc)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(call run_stage,3_place,$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl)

check_floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) $(OPENROAD) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_BUILD)
