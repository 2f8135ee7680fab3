# Eight-class derivative
# Release 1.3's function (the frozen sources with the ID patches) at NUM_CLASSES 8 and layout revision 0x15, on an
# outline of its own: the floorplan sizes the core from this build's synthesis at 53% utilization, as it does the
# 850 MHz macro's.
NUM_CLASSES := 8
FLOW_BUILD := build/flow_c8
ID_BUILD := build/id_c8
ID_REVISION := 0x15
SIGNOFF_CONFIG_product := signoff/pewter_vd_c8.toml
CHECKS_DIR := build/checks_c8
export CHECK_DIR := $(CHECKS_DIR)

# synthesis reads the patched copy, whose top defaults to eight classes
SYNTH_SOURCES := $(ID_BUILD)/src/design.json
RTL_FILES := $(addprefix $(ID_BUILD)/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# stage settings
PRODUCT_ENV :=

# the timing ECO repairs hold to a margin per path class, the targets (20 ps on SRAM input pins, 5 ps elsewhere)
# plus the 6.4 ps that the grade's reroute moved hold, and keeps setup 10 ps over sign-off's goal
TIMING_ECO := TIMING_ECO_SETUP_MARGIN=40 TIMING_ECO_HOLD_MARGIN=11.4 TIMING_ECO_HOLD_MARGIN_SRAM=26.4
