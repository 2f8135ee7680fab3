source [file join [file dirname [info script]] func.sdc]

# scan_en is left free in the flow, so that repair sees the shift and capture paths and pads their hold.
# It switches at the tester's pace, so it is given the whole cycle for setup.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# The SRAM's timing view is typical-only, so repair gives every path into an SRAM input (write data, address,
# enables) 16 ps of hold margin more than the other endpoints: its hold uncertainty is 24 ps, not 8. Sign-off
# keeps the common 8 ps; the margin stands in the specification, under Sizes and margins.
set_clock_uncertainty -hold 24 [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
