source [file join [file dirname [info script]] func.sdc]

# scan_en is left free in the flow, so that repair sees the shift and capture paths and pads their hold.
# It switches at the tester's pace, so it is given the whole cycle for setup.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
