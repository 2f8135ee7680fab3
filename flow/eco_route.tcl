source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# scratch design from the patched DEF
# Loaded from the database, a design whose nets were made special crashed the router; from the DEF it routes.
read_def $results/6_eco_netlist.def
set block [ord::get_db_block]

set channel [open $reports/6_eco_nets.txt]
set patch [split [string trim [read $channel]] \n]
close $channel
set patch_nets {}
foreach name $patch {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: patch net $name not in the DEF"
    }
    dict set patch_nets $net 1
}

# every other net held
# Each net outside the patch becomes special, its wires and vias special shapes, so the router neither rips it up
# nor moves it and reads it as fixed metal.
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $patch_nets $net]} {
        continue
    }
    hold_wire $net
    incr held
}
puts "eco: $held nets held, [dict size $patch_nets] to route"

# the patch below M6
source $platform/setRC.tcl
set top_layer $::env(ECO_TOP_LAYER)
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $reports/6_eco_congestion.rpt -verbose

set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1

write_def $results/6_eco_routed.def
