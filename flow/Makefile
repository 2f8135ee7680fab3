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

# The tools run in a fixed environment and a fixed folder, not the caller's: OpenROAD's mirroring step breaks ties
# by the process's memory layout, which the environment's size and the working folder's path shift, so a shell and
# CI, or two checkouts, gave layouts one cell apart. fixed_root.sh shows them the project at one path.
FIXED_ROOT ?= $(FLOW_DIR)/fixed_root.sh
FLOW_ENV = $(FIXED_ROOT) env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/nonexistent LANG=C.UTF-8 \
	QT_QPA_PLATFORM=offscreen TOP=$(TOP) RESULTS_DIR=$(FLOW_BUILD) REPORTS_DIR=$(FLOW_BUILD)/reports \
	FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(PRODUCT_ENV)
OPENROAD = openroad -no_init -exit -threads 4

# layouts
# LAYOUT=base is the frozen design of release 1.1, from the full flow; LAYOUT=eco is the metal-only release on it.
LAYOUT ?= base
ECO_BUILD ?= build/eco
ECO_BASE ?= $(FLOW_BUILD)/6_final.odb
LAYOUT_REVISION ?= 0x13
ECO_TOP_LAYER ?= M5
ECO_ROUTE_THREADS ?= 12
ifeq ($(LAYOUT),eco)
FINAL_BUILD := $(ECO_BUILD)
else ifeq ($(LAYOUT),base)
FINAL_BUILD := $(FLOW_BUILD)
else
$(error LAYOUT is base or eco)
endif
FINAL_ENV = $(FLOW_ENV) RESULTS_DIR=$(FINAL_BUILD) REPORTS_DIR=$(FINAL_BUILD)/reports

# A stage runs again only when the hash of its inputs changes, a speed grade's stage settings among them. The
# stamp is rewritten only then, so dates alone never start a stage.
define hash_stamp
	@mkdir -p $(dir $@) $(LOG_DIR)
	@{ echo '$(1)$(if $(PRODUCT_ENV), $(PRODUCT_ENV))'; cat $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's log lies beside its results: build/eco/logs for the ECO's targets, build/flow/logs for the rest
LOG_DIR = $(if $(filter $(ECO_BUILD)/% eco_round,$@),$(ECO_BUILD),$(FLOW_BUILD))/logs

define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "$(1): $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -20 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) took $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/$(1).log
endef

.PHONY: synth floorplan place scan cts route final final_timing check_floorplan check_floorplan_final clean_flow FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
scan: $(FLOW_BUILD)/3_scan.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
final: $(FINAL_BUILD)/6_final.gds final_timing

$(FLOW_BUILD)/1_synth.hash: $(SYNTH_SOURCES) FORCE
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
		scripts/port_registers.tcl constraints/flow.sdc constraints/func.sdc)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.hash
	$(call run_stage,3_place,$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/place.tcl)

$(FLOW_BUILD)/3_scan.hash: $(FLOW_BUILD)/3_place.odb FORCE
	$(call hash_stamp,$(DONT_USE_CELLS),$(FLOW_BUILD)/3_place.odb $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/scan.tcl \
		constraints/flow.sdc constraints/func.sdc)

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.hash
	$(call run_stage,3_scan,$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/scan.tcl)

$(FLOW_BUILD)/4_cts.hash: $(FLOW_BUILD)/3_scan.odb FORCE
	$(call hash_stamp,$(DONT_USE_CELLS),$(FLOW_BUILD)/3_scan.odb $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clocks.tcl $(FLOW_DIR)/scan_order.tcl \
		constraints/flow.sdc constraints/func.sdc)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.hash
	$(call run_stage,4_cts,$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/cts.tcl)

$(FLOW_BUILD)/5_route.hash: $(FLOW_BUILD)/4_cts.odb FORCE
	$(call hash_stamp,$(DONT_USE_CELLS),$(FLOW_BUILD)/4_cts.odb $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/route.tcl \
		constraints/flow.sdc constraints/func.sdc)

# the routing stages take turns for memory (route_slot.sh); the slot changes nothing in their results
ROUTE_SLOT ?= $(FLOW_DIR)/route_slot.sh

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/5_route.hash
	$(call run_stage,5_route,$(ROUTE_SLOT) $(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/route.tcl)

# timing ECO
# A speed grade repairs its last setup and hold misses on the routed database, with the routed parasitics
# extracted at SS and FF, and routes again only the nets the repair touched. TIMING_ECO holds its settings.
TIMING_ECO ?=
ROUTED_STAGE := $(if $(TIMING_ECO),5_eco,5_route)

$(FLOW_BUILD)/5_route_%.spef: $(FLOW_BUILD)/5_route.odb $(FLOW_DIR)/final_timing.tcl $(FLOW_DIR)/clocks.tcl
	$(call run_stage,5_route_timing_$*,$(FLOW_ENV) CORNERS=$* TIMING_STAGE=5_route $(OPENROAD) $(FLOW_DIR)/final_timing.tcl)

$(FLOW_BUILD)/5_eco.hash: $(FLOW_BUILD)/5_route_SS.spef $(FLOW_BUILD)/5_route_FF.spef FORCE
	$(call hash_stamp,$(TIMING_ECO),$(FLOW_BUILD)/5_route.odb $(FLOW_BUILD)/5_route_SS.spef $(FLOW_BUILD)/5_route_FF.spef \
		$(FLOW_DIR)/corners.tcl $(FLOW_DIR)/timing_eco.tcl constraints/flow.sdc constraints/func.sdc)

$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/5_eco.hash
	$(call run_stage,5_eco,$(ROUTE_SLOT) $(FLOW_ENV) $(TIMING_ECO) $(OPENROAD) $(FLOW_DIR)/timing_eco.tcl)

$(FLOW_BUILD)/6_final.hash: $(FLOW_BUILD)/$(ROUTED_STAGE).odb FORCE
	$(call hash_stamp,final,$(FLOW_BUILD)/$(ROUTED_STAGE).odb $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/final.tcl)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.hash
	$(call run_stage,6_final,$(FLOW_ENV) $(if $(TIMING_ECO),ROUTED_STAGE=$(ROUTED_STAGE)) $(OPENROAD) $(FLOW_DIR)/final.tcl)

# metal-only patch
# The netlist edit on the spares, the patch nets routed alone in a scratch session with every other net held,
# and their wiring spliced into the patched database. Each step saves its result and runs again only when its
# inputs' content changes.
.PHONY: eco
eco: $(ECO_BUILD)/6_final.odb

$(ECO_BUILD)/6_eco_netlist.hash: $(ECO_BASE) FORCE
	$(call hash_stamp,$(LAYOUT_REVISION) $(NUM_CLASSES),$(ECO_BASE) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/eco.tcl)

$(ECO_BUILD)/6_eco_netlist.odb: $(ECO_BUILD)/6_eco_netlist.hash
	@mkdir -p $(ECO_BUILD)/reports
	$(call run_stage,6_eco_netlist,$(FLOW_ENV) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports \
		ECO_BASE=$(ECO_BASE) LAYOUT_REVISION=$(LAYOUT_REVISION) NUM_CLASSES=$(NUM_CLASSES) \
		$(OPENROAD) $(FLOW_DIR)/eco.tcl)

$(ECO_BUILD)/6_final.hash: $(ECO_BUILD)/6_eco_netlist.odb FORCE
	$(call hash_stamp,$(ECO_TOP_LAYER) $(ECO_ROUTE_THREADS) $(ECO_ROUNDS),$(ECO_BUILD)/6_eco_netlist.def \
		$(ECO_BUILD)/reports/6_eco_nets.txt $(FLOW_DIR)/platform.tcl $(FLOW_DIR)/eco_wires.tcl $(FLOW_DIR)/eco_route.tcl \
		$(FLOW_DIR)/eco_splice.tcl $(FLOW_DIR)/eco_check.tcl)

ECO_ROUTE_ENV = $(FLOW_ENV) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS)

# The router does not apply every rule (corner spacing) between its wires and the held nets' special shapes, so
# each round splices its routes into the database and checks them with every net a routed net again. A marker
# on the patch becomes a keep-out, and the next round routes only the patch nets in markers, on the layout that
# the round before left.
ECO_ROUNDS ?= 10

$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/6_final.hash
	rm -f $(ECO_BUILD)/reports/6_eco_keepouts.txt $(ECO_BUILD)/reports/6_eco_check_*.rpt $(ECO_BUILD)/reports/6_eco_route_*.txt
	$(call run_stage,6_eco_probe,$(ROUTE_SLOT) $(ECO_ROUTE_ENV) ECO_PASS=probe $(OPENROAD) $(FLOW_DIR)/eco_route.tcl)
	cat $(ECO_BUILD)/reports/6_eco_nets.txt $(ECO_BUILD)/reports/6_eco_release.txt > $(ECO_BUILD)/reports/6_eco_route_1.txt
	touch $(ECO_BUILD)/reports/6_eco_keepouts.txt
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  if [ $$round -eq 1 ]; then start=6_eco_netlist; else start=6_final; fi; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco_round ROUND=$$round START=$$start \
	    || { rm -f $@; exit 1; }; \
	  if [ ! -s $(ECO_BUILD)/reports/6_eco_route_$$((round + 1)).txt ]; then exit 0; fi; \
	done; rm -f $@; echo "eco: markers on the patch after $(ECO_ROUNDS) rounds"; exit 1

.PHONY: eco_round
eco_round:
	$(call run_stage,6_eco_route_$(ROUND),$(ROUTE_SLOT) $(ECO_ROUTE_ENV) ECO_PASS=final ECO_ROUTE_DEF=$(ECO_BUILD)/$(START).def \
		ECO_ROUTE_LIST=$(ECO_BUILD)/reports/6_eco_route_$(ROUND).txt $(OPENROAD) $(FLOW_DIR)/eco_route.tcl)
	$(call run_stage,6_eco_splice_$(ROUND),$(FLOW_ENV) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports \
		ECO_SPLICE_DB=$(ECO_BUILD)/$(START).odb ECO_ROUTE_LIST=$(ECO_BUILD)/reports/6_eco_route_$(ROUND).txt \
		$(OPENROAD) $(FLOW_DIR)/eco_splice.tcl)
	$(call run_stage,6_eco_check_$(ROUND),$(FLOW_ENV) RESULTS_DIR=$(ECO_BUILD) REPORTS_DIR=$(ECO_BUILD)/reports \
		ECO_ROUND=$(ROUND) $(OPENROAD) $(FLOW_DIR)/eco_check.tcl)

# GDS as ORFS streams it, through a run-time copy of the platform's .lyt whose LEF paths count from the DEF's folder
PLATFORM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
PLATFORM_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FINAL_BUILD)/6_final.gds: $(FINAL_BUILD)/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(FINAL_BUILD)/klayout.lyt --lef-files $(PLATFORM_LEFS) --reference-dir $(FINAL_BUILD)
	$(call run_stage,6_gds,GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=$(TOP) \
		-rd in_def=$(FINAL_BUILD)/6_final.def -rd in_files="$(PLATFORM_GDS)" -rd seal_file="" \
		-rd out_file=$(FINAL_BUILD)/6_final.gds -rd tech_file=$(FINAL_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py)

# timing on extracted parasitics, one corner a session, TT for the clock slew that sign-off judges there
final_timing: $(FINAL_BUILD)/reports/6_final_timing_SS.txt $(FINAL_BUILD)/reports/6_final_timing_FF.txt \
	$(FINAL_BUILD)/reports/6_final_timing_TT.txt

$(FINAL_BUILD)/reports/6_final_timing_%.txt: $(FINAL_BUILD)/6_final.odb $(FLOW_DIR)/final_timing.tcl $(FLOW_DIR)/clocks.tcl
	$(call run_stage,6_timing_$*,$(FINAL_ENV) CORNERS=$* $(OPENROAD) $(FLOW_DIR)/final_timing.tcl)

# the platform's DRC deck over every window of the die, markers counted by rule
PYTHON_EXE ?= /opt/eda/bin/python3
DRC_JOBS ?= 5
.PHONY: drc
drc: $(FINAL_BUILD)/drc/summary.txt

$(FINAL_BUILD)/drc/summary.txt: $(FINAL_BUILD)/6_final.gds scripts/drc_whole_die.py
	$(call run_stage,6_drc,$(PYTHON_EXE) scripts/drc_whole_die.py $< --deck $(PLATFORM_DIR)/drc/asap7.lydrc \
		--out $(FINAL_BUILD)/drc --jobs $(DRC_JOBS))

# FLOW_BUILD names the layout's own placement and floorplan (a grade's are not the base's)
check_floorplan: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) scripts/check_floorplan.tcl

check_floorplan_final: $(FINAL_BUILD)/6_final.odb
	$(FINAL_ENV) FLOW_BUILD=$(FLOW_BUILD) CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl

clean_flow:
	rm -rf $(FLOW_BUILD) $(ECO_BUILD)

# hand-off views: abstract, Liberty and SDC at SS and FF, netlist, GDS and SPEF, one session per corner and mode
VIEWS_DIR = $(FINAL_BUILD)/views
VIEWS_CORNERS = SS FF

.PHONY: views
views: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pewter_vd_$(corner).lib $(VIEWS_DIR)/pewter_vd_shift_$(corner).sdc)
	cp $(FINAL_BUILD)/6_final_SS.spef $(VIEWS_DIR)/pewter_vd_SS.spef
	cp $(FINAL_BUILD)/6_final_FF.spef $(VIEWS_DIR)/pewter_vd_FF.spef

# the func session also writes the func SDC, and at SS the abstract, netlist and GDS
$(VIEWS_DIR)/pewter_vd_%.lib: $(FINAL_BUILD)/6_final.gds $(FINAL_BUILD)/reports/6_final_timing_%.txt $(FLOW_DIR)/views.tcl \
		constraints/func.sdc
	$(call run_stage,7_views_$*,$(FINAL_ENV) CORNERS=$* VIEWS_MODE=func $(OPENROAD) $(FLOW_DIR)/views.tcl)

$(VIEWS_DIR)/pewter_vd_shift_%.sdc: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/reports/6_final_timing_%.txt \
		$(FLOW_DIR)/views.tcl constraints/shift.sdc
	$(call run_stage,7_views_shift_$*,$(FINAL_ENV) CORNERS=$* VIEWS_MODE=shift $(OPENROAD) $(FLOW_DIR)/views.tcl)
