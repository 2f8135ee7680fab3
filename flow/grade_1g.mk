# 1 GHz speed grade
# Release 1.3's function (the frozen sources with the ID patches) at layout revision 0x14, laid out again in
# release 1.1's outline and pins.
FLOW_BUILD := build/flow_1g
ID_BUILD := build/id_1g
ID_REVISION := 0x14
CLOCK_PERIOD := 1000
ID_CLOCK_PS := $(CLOCK_PERIOD)
SIGNOFF_CONFIG_product := signoff/pewter_vd_1g.toml
CHECKS_DIR := build/checks_1g
export CHECK_DIR := $(CHECKS_DIR)
# checks outside the flow read func.sdc at the grade's period
export CLK_PERIOD_PS := $(CLOCK_PERIOD)

# synthesis reads the patched copy
SYNTH_SOURCES := $(ID_BUILD)/src/design.json
RTL_FILES := $(addprefix $(ID_BUILD)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# stage settings
# the outline is release 1.1's, so the core no longer follows the cell area
# setup is repaired to margins that cover what the tree and global route take from placement's estimate
PRODUCT_ENV := CLK_PERIOD_PS=$(CLOCK_PERIOD) FLOORPLAN_DIE="164.43 109.62" PLACE_SETUP_MARGIN=50 CTS_SETUP_MARGIN=30 \
	ROUTE_SETUP_MARGIN=20

# the timing ECO's margins over sign-off's setup goal and the flow's hold constraints
# and the earliest a clock gate's registers may arrive before their clock's mean
TIMING_ECO := TIMING_ECO_SETUP_MARGIN=45 TIMING_ECO_HOLD_MARGIN=20 TIMING_ECO_EARLY_PS=20
