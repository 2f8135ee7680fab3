NUM_CLASSES ?= 4
SIGNOFF_CORES ?= 4

# GRADE=1g selects the 1 GHz speed grade and DERIVATIVE=c8 the eight-class derivative; both empty, the 850 MHz
# products. PRODUCT names whichever is set.
GRADE ?=
DERIVATIVE ?=
PRODUCT := $(or $(GRADE),$(DERIVATIVE))
ifneq ($(GRADE),)
include flow/grade_$(GRADE).mk
endif
ifneq ($(DERIVATIVE),)
include flow/derivative_$(DERIVATIVE).mk
endif

include flow/Makefile
include scripts/Makefile.checks
include scripts/check_base.mk
include eco/id.mk

# the frozen design of release 1.1 and the metal-only release on it
SIGNOFF_CONFIG_base := signoff/pewter_vd.toml
SIGNOFF_CONFIG_eco := signoff/pewter_vd_id.toml
SIGNOFF_CONFIG := $(or $(SIGNOFF_CONFIG_product),$(SIGNOFF_CONFIG_$(LAYOUT)))
# sign-off folders of a grade or derivative carry its name
SIGNOFF_NAME := $(or $(PRODUCT),$(LAYOUT))

.PHONY: all ci cases model_test function early signoff report_place report_valid_copies figures

all: place

# reference model and bench cases
cases:
	python3 model/make_cases.py --classes $(NUM_CLASSES) --out tests/cases

model_test:
	python3 model/test_model.py

# bench, mutants and coverage on the frozen RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early$(if $(PRODUCT),_$(PRODUCT))

# the 850 MHz products, the grade and the derivative side by side, each in order, with their output kept apart
.PHONY: ci_base ci_1g ci_c8
ci:
	$(MAKE) -j 3 --output-sync=recurse ci_base ci_1g ci_c8

ci_base:
	@start=$$(date +%s); \
	$(MAKE) -j 1 model_test check_x_reset function id_model_test id_function place check_floorplan early || exit 1; \
	echo "ci_base took $$(( $$(date +%s) - start )) s"

ci_1g ci_c8: ci_%:
	@start=$$(date +%s); \
	$(MAKE) -j 1 $(if $(filter 1g,$*),GRADE,DERIVATIVE)=$* product_ci || exit 1; \
	echo "$@ took $$(( $$(date +%s) - start )) s"

# a grade's or derivative's bench at its own rate, class count and ID value, and its flow through placement
.PHONY: product_ci product_function
product_ci: id_model_test product_function place check_floorplan early

product_function: id_src
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/function_$(PRODUCT)

# worst placed paths at SS with the func constraints
report_place: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) DATABASE=$< $(OPENROAD) scripts/report_place_paths.tcl > $(FLOW_BUILD)/reports/3_place_worst_paths.txt

# fe_valid port registers and the paths and clock-gate enables they drive, at SS
report_valid_copies: $(FINAL_BUILD)/6_final.odb
	$(FINAL_ENV) FLOW_BUILD=$(FINAL_BUILD) $(OPENROAD) scripts/report_valid_copies.tcl > $(FINAL_BUILD)/reports/6_valid_copies.txt

# hold buffers by class of path, and the worst FF hold slack on SRAM input pins and elsewhere in each mode
.PHONY: report_hold
report_hold: $(FINAL_BUILD)/reports/6_hold.txt

# The split between the clock-tree stage and global route needs the full flow's tree database; the patched
# release has none, and its hold buffers are the base's.
HOLD_TREE_SPLIT = $(if $(filter base,$(LAYOUT)),$(FINAL_ENV) HOLD_DB=$(FLOW_BUILD)/4_cts.odb \
	HOLD_NAMES_OUT=$(FINAL_BUILD)/reports/4_cts_hold_names.txt $(OPENROAD) scripts/hold_buffers.tcl &&)

$(FINAL_BUILD)/reports/6_hold.txt: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/reports/6_final_timing_FF.txt \
		scripts/hold_buffers.tcl scripts/report_hold_split.tcl constraints/func.sdc constraints/shift.sdc
	{ $(HOLD_TREE_SPLIT) \
	  $(FINAL_ENV) HOLD_DB=$< $(if $(HOLD_TREE_SPLIT),HOLD_TREE_NAMES=$(FINAL_BUILD)/reports/4_cts_hold_names.txt) \
	    $(OPENROAD) scripts/hold_buffers.tcl && \
	  for mode in func shift; do \
	    $(FINAL_ENV) HOLD_DB=$< HOLD_SPEF=$(FINAL_BUILD)/6_final_FF.spef HOLD_MODE=$$mode CORNERS=FF \
	      $(OPENROAD) scripts/report_hold_split.tcl || exit 1; \
	  done; } > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@
	cat $@

# the metal-only patch against its base: nets and layers that changed, and the slack through the patched nets
.PHONY: report_eco
report_eco: $(ECO_BUILD)/reports/6_eco_diff.txt $(ECO_BUILD)/reports/6_eco_paths.txt

$(ECO_BUILD)/reports/6_eco_diff.txt: $(ECO_BUILD)/6_final.odb scripts/eco_diff.py
	python3 scripts/eco_diff.py $(ECO_BUILD)/base.def $(ECO_BUILD)/6_final.def \
		--patch-file $(ECO_BUILD)/reports/6_eco_nets.txt --held V5 M6 V6 M7 V7 M8 V8 M9 --except _030854_ > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

$(ECO_BUILD)/reports/6_eco_paths.txt: $(ECO_BUILD)/6_final.odb $(ECO_BUILD)/reports/6_final_timing_SS.txt \
		$(ECO_BUILD)/reports/6_final_timing_FF.txt scripts/report_eco_paths.tcl constraints/func.sdc
	for corner in SS FF; do \
	  $(FLOW_ENV) ECO_DB=$(ECO_BUILD)/6_final.odb ECO_SPEF=$(ECO_BUILD)/6_final_$$corner.spef \
	    ECO_NETS=$(ECO_BUILD)/reports/6_eco_nets.txt CORNERS=$$corner $(OPENROAD) scripts/report_eco_paths.tcl \
	    || exit 1; \
	done > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@
	cat $@

# the whole sign-off: the frozen design to GDS, signed off, then the patch on it, signed off
# Each runs the signoff command with --record and then its own checks. The whole-die DRC runs on the patched
# release's GDS, which check_base and the base's DRC of release 1.1 compare against.
OWN_CHECKS_base := check_x_reset check_base check_floorplan check_floorplan_final check_utilization check_slvt \
	check_clock_tree check_scan check_views stall_run check_hold
OWN_CHECKS_eco := check_x_reset_id check_floorplan_final check_utilization check_slvt check_clock_tree check_scan \
	check_views stall_run_id check_hold
OWN_CHECKS_1g := check_x_reset_id check_floorplan check_floorplan_final check_utilization check_slvt check_clock_tree \
	check_scan check_views check_footprint stall_run_id check_hold
OWN_CHECKS_c8 := check_x_reset_id check_floorplan check_floorplan_final check_utilization check_slvt check_clock_tree \
	check_scan check_views check_pins stall_run_id check_hold

.PHONY: signoff signoff_base signoff_eco signoff_1g signoff_c8 signoff_layout check_x_reset_id
signoff: signoff_base signoff_eco signoff_1g signoff_c8

signoff_base:
	$(MAKE) LAYOUT=base signoff_layout

# with make -j signoff the products build side by side, and the patch waits for the base it is made on
signoff_eco: $(if $(filter signoff,$(MAKECMDGOALS)),signoff_base)
	$(MAKE) LAYOUT=eco signoff_layout

signoff_1g:
	$(MAKE) GRADE=1g signoff_layout

signoff_c8:
	$(MAKE) DERIVATIVE=c8 signoff_layout

signoff_layout: synth floorplan place final views report_valid_copies report_hold \
		$(if $(filter eco,$(LAYOUT)),id_synth drc report_eco) $(if $(PRODUCT),drc report_classes report_vt report_worst_paths) figures
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out build/signoff/$(SIGNOFF_NAME)
	$(MAKE) LAYOUT=$(LAYOUT) GRADE=$(GRADE) DERIVATIVE=$(DERIVATIVE) -k $(or $(OWN_CHECKS_$(PRODUCT)),$(OWN_CHECKS_$(LAYOUT)))

check_x_reset_id: id_src
	NUM_CLASSES=$(NUM_CLASSES) CHECK_DIR=$(CHECKS_DIR)/id scripts/check_x_reset.sh $(ID_SRC)/rtl/vd_regs.v

# SLVT cells and the leakage they add at SS
.PHONY: report_vt
report_vt: $(FINAL_BUILD)/reports/6_vt_plan.txt

$(FINAL_BUILD)/reports/6_vt_plan.txt: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/reports/6_final_timing_SS.txt \
		scripts/report_vt_plan.tcl constraints/func.sdc
	$(FINAL_ENV) DATABASE=$< SPEF=$(FINAL_BUILD)/6_final_SS.spef $(OPENROAD) scripts/report_vt_plan.tcl > $@.log 2>&1 \
		|| { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@
	cat $@

# worst setup slack by path class at SS, placed and routed
.PHONY: report_classes
report_classes: $(FINAL_BUILD)/reports/6_path_classes.txt

$(FINAL_BUILD)/reports/6_path_classes.txt: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/reports/6_final_timing_SS.txt \
		scripts/report_path_classes.tcl constraints/func.sdc
	{ echo "placed, placement estimates"; \
	  $(FLOW_ENV) DATABASE=$(FLOW_BUILD)/3_place.odb $(OPENROAD) scripts/report_path_classes.tcl && \
	  echo "routed, extracted" && \
	  $(FINAL_ENV) DATABASE=$< SPEF=$(FINAL_BUILD)/6_final_SS.spef $(OPENROAD) scripts/report_path_classes.tcl; } \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@
	cat $@

# the worst setup path at SS in func and the worst hold path at FF in each mode, in full
.PHONY: report_worst_paths
report_worst_paths: $(FINAL_BUILD)/reports/6_worst_paths.txt

$(FINAL_BUILD)/reports/6_worst_paths.txt: $(FINAL_BUILD)/6_final.odb $(FINAL_BUILD)/reports/6_final_timing_SS.txt \
		$(FINAL_BUILD)/reports/6_final_timing_FF.txt scripts/report_worst_paths.tcl constraints/func.sdc constraints/shift.sdc
	{ for check in SS:func:max FF:func:min FF:shift:min; do \
	    corner=$${check%%:*}; rest=$${check#*:}; \
	    $(FINAL_ENV) DATABASE=$< SPEF=$(FINAL_BUILD)/6_final_$$corner.spef CORNERS=$$corner PATH_MODE=$${rest%%:*} \
	      PATH_SIDE=$${rest#*:} $(OPENROAD) scripts/report_worst_paths.tcl || exit 1; \
	  done; } > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@
	cat $@

# layout picture of the routed design, every product at one size and with one set of layers, on a palette
figures: $(FINAL_BUILD)/6_final.odb
	$(FINAL_ENV) DATABASE=$< IMAGE=$(FINAL_BUILD)/reports/7_layout_rgb.png $(OPENROAD) scripts/layout_picture.tcl
	python3 scripts/png_palette.py $(FINAL_BUILD)/reports/7_layout_rgb.png $(FINAL_BUILD)/reports/7_layout.png
