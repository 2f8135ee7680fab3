# the worst path of one side at one corner, in full, on the extracted parasitics and the sign-off constraints
source [file join [file dirname [info script]] .. flow corners.tcl]
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(PATH_MODE).sdc
set_propagated_clock [all_clocks]

puts "$::env(PATH_MODE) mode, $::env(CORNERS), [expr {$::env(PATH_SIDE) eq "max" ? "setup" : "hold"}]"
report_checks -path_delay $::env(PATH_SIDE) -format full_clock_expanded -fields {fanout cap slew} -digits 1
