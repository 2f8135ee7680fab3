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
	DATABASE=$< $(FLOW_ENV) $(OPENROAD) scripts/report_place_paths.tcl > $(FLOW_BUILD)/reports/3_place_worst_paths.txt

# fe_valid port registers and the paths and clock-gate enables they drive, at SS
report_valid_copies: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) scripts/report_valid_copies.tcl > $(FLOW_BUILD)/reports/6_valid_copies.txt

# the whole sign-off: layout to GDS, whole-die DRC and views, then the signoff command and the own checks
OWN_CHECKS := check_x_reset check_floorplan check_floorplan_final check_utilization check_slvt check_clock_tree \
	check_scan check_views stall_run

signoff: final drc views report_valid_copies
	signoff run $(SIGNOFF_CONFIG) -j 8 --record
	$(MAKE) -k $(OWN_CHECKS)

# layout picture of the routed design
figures: $(FLOW_BUILD)/6_final.odb
	DATABASE=$< IMAGE=$(FLOW_BUILD)/reports/6_final_layout.png $(FLOW_ENV) $(OPENROAD) scripts/layout_picture.tcl
