include = "signoff/pewter_vd.limits.toml"
design = "build/id/src/design.json"
related_clocks = [["clk", "aclk"]]

# patched copy of the frozen sources (make id_src), release layout from the ECO stage
[files]
synth = "build/id/synth/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[frozen]
start = "build/flow/6_final.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["_030854_"]
reason = "the ID register rewires spare gates of the frozen layout on M1 to M5; _030854_ loses a read-data sink to the patch and is routed again on M1 to M5, which removes its one M6 segment and two V5 vias"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en is 0 in functional mode"

# scan ports idle in functional mode, timed like the other south pins
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# every port at the tester's pace in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are word-aligned and address bits 1:0 are ignored, as the interface specifies"

# hand-off views of the patched layout
[[rebuilt]]
committed = "views/pewter_vd.lef"
built = "build/eco/views/pewter_vd.lef"

[[rebuilt]]
committed = "views/pewter_vd_SS.lib"
built = "build/eco/views/pewter_vd_SS.lib"

[[rebuilt]]
committed = "views/pewter_vd_FF.lib"
built = "build/eco/views/pewter_vd_FF.lib"

# targets of the metal-only release: release 1.1's margins kept, every cell in place, and no wire moved beyond
# the patch's 68 nets and the two held nets that the patch shorted against over spare group 3_3 (_051033_ and
# _052468_, named by the route's probe pass)
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "nets_rerouted"
max = 70

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "port_skew_ns"
max = 0.030

[[goal]]
figure = "ir_drop_pct"
max = 2.0

# ID logic faults, planted in the patch and carried to the copy by id_src

[[fault]]
patch = "tests/faults/id_decode_index.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_decode_bit_stuck.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_block_code_bit.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_class_count_bit.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_revision_bit.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_read_slverr.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_write_okay.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"

[[fault]]
patch = "tests/faults/id_write_ptarget.patch"
build = "make -f eco/id.mk id_src"
fails = "bench"
