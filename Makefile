NUM_CLASSES ?= 4
SIGNOFF_CONFIG := signoff/pewter_vd.toml
SIGNOFF_CORES ?= 4

include flow/Makefile
include scripts/Makefile.checks

.PHONY: all ci cases model_test function early signoff report_place report_valid_copies figures

all: place

# reference model and bench cases
cases:
	python3 model/make_cases.py --classes $(NUM_CLASSES) --out tests/cases

model_test:
	python3 model/test_model.py

# bench, mutants and coverage on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

# constraints and taps on the placed database
early: $(FLOW_BUILD)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_place.odb -j $(SIGNOFF_CORES) --out build/signoff/early

ci: model_test check_x_reset function place check_floorplan early

# worst placed paths at SS with the func constraints
report_place: $(FLOW_BUILD)/3_place.odb
	$(FLOW_ENV) DATABASE=$< $(OPENROAD) scripts/report_place_paths.tcl > $(FLOW_BUILD)/reports/3_place_worst_paths.txt

# fe_valid port registers and the paths and clock-gate enables they drive, at SS
report_valid_copies: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) scripts/report_valid_copies.tcl > $(FLOW_BUILD)/reports/6_valid_copies.txt

# hold buffers by class of path, and the worst FF hold slack on SRAM input pins and elsewhere in each mode
.PHONY: report_hold
report_hold: $(FLOW_BUILD)/reports/6_hold.txt

$(FLOW_BUILD)/reports/6_hold.txt: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/reports/6_final_timing_FF.txt \
		scripts/hold_buffers.tcl scripts/report_hold_split.tcl constraints/func.sdc constraints/shift.sdc
	{ $(FLOW_ENV) HOLD_DB=$(FLOW_BUILD)/4_cts.odb HOLD_NAMES_OUT=$(FLOW_BUILD)/reports/4_cts_hold_names.txt \
	    $(OPENROAD) scripts/hold_buffers.tcl && \
	  $(FLOW_ENV) HOLD_DB=$< HOLD_TREE_NAMES=$(FLOW_BUILD)/reports/4_cts_hold_names.txt \
	    $(OPENROAD) scripts/hold_buffers.tcl && \
	  for mode in func shift; do \
	    $(FLOW_ENV) HOLD_DB=$< HOLD_SPEF=$(FLOW_BUILD)/6_final_FF.spef HOLD_MODE=$$mode CORNERS=FF \
	      $(OPENROAD) scripts/report_hold_split.tcl || exit 1; \
	  done; } > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $@.log > $@
	cat $@

# the whole sign-off: layout to GDS, whole-die DRC and views, then the signoff command and the own checks
OWN_CHECKS := check_x_reset check_floorplan check_floorplan_final check_utilization check_slvt check_clock_tree \
	check_scan check_views stall_run check_hold

signoff: final drc views report_valid_copies report_hold
	signoff run $(SIGNOFF_CONFIG) -j 8 --record
	$(MAKE) -k $(OWN_CHECKS)

# layout picture of the routed design
figures: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) DATABASE=$< IMAGE=$(FLOW_BUILD)/reports/6_final_layout.png $(OPENROAD) scripts/layout_picture.tcl
