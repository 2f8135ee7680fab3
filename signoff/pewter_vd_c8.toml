include = "signoff/pewter_vd_c8.limits.toml"
design = "build/id_c8/src/design.json"
related_clocks = [["clk", "aclk"]]

# the eight-class derivative: the patched copy at NUM_CLASSES 8 and layout revision 0x15 (make DERIVATIVE=c8
# id_src), on its own outline
[files]
synth = "build/flow_c8/1_synth.v"
odb = "build/flow_c8/6_final.odb"
gds = "build/flow_c8/6_final.gds"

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

# hand-off views of the derivative
[[rebuilt]]
committed = "views/c8/pewter_vd.lef"
built = "build/flow_c8/views/pewter_vd.lef"

[[rebuilt]]
committed = "views/c8/pewter_vd_SS.lib"
built = "build/flow_c8/views/pewter_vd_SS.lib"

[[rebuilt]]
committed = "views/c8/pewter_vd_FF.lib"
built = "build/flow_c8/views/pewter_vd_FF.lib"

# targets of the derivative at 850 MHz
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.005

[[goal]]
figure = "power_mw"
max = 50

# outline from the derivative's first synthesis, 1.5:1 at 53% utilization
[[goal]]
figure = "die_area_um2"
max = 20597

[[goal]]
figure = "clock_latency_ns"
max = 0.350

[[goal]]
figure = "port_skew_ns"
max = 0.030

[[goal]]
figure = "ir_drop_pct"
max = 2.0
