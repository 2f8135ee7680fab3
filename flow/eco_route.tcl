source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Two passes. The probe routes the patch with every other net held, for a few iterations; a held net that it
# shorts against lies over a pin that the patch must reach, so the final pass routes that net again as well.
set pass $::env(ECO_PASS)
set release {}
if {$pass eq "final"} {
    set channel [open $reports/6_eco_release.txt]
    set release [split [string trim [read $channel]] \n]
    close $channel
}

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
foreach name $release {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: released net $name not in the DEF"
    }
    odb::dbWire_destroy [$net getWire]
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
set patch_layers {}
for {set level 1} {$level <= [string range $top_layer 1 end]} {incr level} {
    lappend patch_layers M$level
}
set_routing_layers -signal M2-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_report_file $reports/6_eco_congestion.rpt -verbose

set_thread_count $::env(ECO_ROUTE_THREADS)
if {$pass eq "probe"} {
    detailed_route -output_drc $reports/6_eco_drc_probe.rpt -verbose 1 -droute_end_iter 10

    # held nets in the probe's markers
    set channel [open $reports/6_eco_drc_probe.rpt]
    set markers [read $channel]
    close $channel
    set release {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $markers] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![dict exists $patch_nets $net]} {
            foreach shape [special_shapes $net] {
                if {[lindex $shape 0] ni $patch_layers} {
                    error "eco: held net $name has wiring on [lindex $shape 0], above the patch's layers"
                }
            }
            lappend release $name
        }
    }
    set channel [open $reports/6_eco_release.txt w]
    puts -nonewline $channel [join [lsort -unique $release] \n]
    close $channel
    puts "eco: probe left [regexp -all {violation type:} $markers] markers, [llength [lsort -unique $release]] held nets in them"
} else {
    detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
    write_def $results/6_eco_routed.def
}
