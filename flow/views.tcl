source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)
set views $results/views
file mkdir $views

read_db $results/6_final.odb
read_spef $results/6_final_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# a driving cell on the clock ports would be counted into every arc of the model
set_drive 0 [get_ports {clk aclk}]

write_timing_model -scene $corner -library_name pewter_vd_$corner $views/pewter_vd_$corner.lib

# the abstract and the netlist do not depend on the corner
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pewter_vd.lef
    write_verilog $views/pewter_vd.v
    file copy -force $results/6_final.gds $views/pewter_vd.gds
}
