# clocks
# periods in ps: the 850 MHz product by default; a speed grade gives clk's period as CLK_PERIOD_PS (sign-off's
# mode variables, or the flow's environment), and aclk runs at half the rate from the same source, edge-aligned
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period $::env(CLK_PERIOD_PS)
} else {
    set clk_period 1176
}
set aclk_period [expr {2 * $clk_period}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period -waveform [list 0 $clk_period] [get_ports aclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
# signal ports only, because setting a load on VDD or VSS a second time in one session crashes OpenSTA
set_load 4 [concat [all_inputs] [all_outputs]]

# scan_en is 0 in functional mode
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival aclk]

# front end
set front_end_in [get_ports {fe_* rst_n}]
set_input_delay {*}$core_clock -max 470 $front_end_in
set_input_delay {*}$core_clock -min 0 $front_end_in
set front_end_out [get_ports {pd_* le_*}]
set_output_delay {*}$core_clock -max 529 $front_end_out
set_output_delay {*}$core_clock -min 0 $front_end_out

# sync-mark and ECC block
set_output_delay {*}$core_clock -max 470 [get_ports fd_*]
set_output_delay {*}$core_clock -min 0 [get_ports fd_*]

# AXI4-Lite
set axi_in [get_ports {s_axi_* aresetn} -filter "direction == input"]
set_input_delay {*}$register_clock -max 1176 $axi_in
set_input_delay {*}$register_clock -min 0 $axi_in
set axi_out [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$register_clock -max 1176 $axi_out
set_output_delay {*}$register_clock -min 0 $axi_out

# scan ports, idle in functional mode and timed like the other south pins
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 470 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max 470 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_input_delay {*}$register_clock -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$register_clock -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[7]}]
