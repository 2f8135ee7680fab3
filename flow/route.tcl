source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/4_cts.odb
apply_dont_use
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

proc report_slack {label} {
    foreach {corner side} {SS max FF min} {
        puts [format "%s, %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
}

# global route
# an overflow stops the stage here
pin_access
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "global route"

# repair on global-route parasitics
# Setup is repaired to 15 ps over the constraint: the routed, extracted slack has come out 30 to 40 ps above
# the global-route estimate, and the release is held to +40 ps at SS.
repair_design
set setup_margin [expr {[info exists ::env(ROUTE_SETUP_MARGIN)] ? $::env(ROUTE_SETUP_MARGIN) : 15}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
estimate_parasitics -global_routing
report_slack "global route, repaired"

# antennas
# the ASAP7 LEF has no antenna rules, so this is expected to find nothing
repair_antennas
check_antennas

# detailed route
set_thread_count 8
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set_thread_count 4
check_antennas

global_connect
write_db $results/5_route.odb
