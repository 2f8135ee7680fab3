source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# The probe routes the patch with every other net held, for a few iterations; a held net that it shorts against
# lies over a pin that the patch must reach, so the rounds after it route that net again as well. A round routes
# the nets of its list on the layout the previous round left (eco_check.tcl writes the list).
set pass $::env(ECO_PASS)
if {$pass eq "probe"} {
    set def $results/6_eco_netlist.def
    set names [read_names $reports/6_eco_nets.txt]
} else {
    set def $::env(ECO_ROUTE_DEF)
    set names [read_names $::env(ECO_ROUTE_LIST)]
}

# scratch design from the DEF
# Loaded from the database, a design whose nets were made special crashed the router; from the DEF it routes.
read_def $def
set block [ord::get_db_block]
set patch_nets {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: net $name not in $def"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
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
set patch_layers {}
for {set level 1} {$level <= [string range $top_layer 1 end]} {incr level} {
    lappend patch_layers M$level
}

# keep-outs from the rule check of earlier rounds (eco_check.tcl)
if {$pass eq "final" && [file exists $reports/6_eco_keepouts.txt]} {
    set tech [ord::get_db_tech]
    set channel [open $reports/6_eco_keepouts.txt]
    set keepouts [split [string trim [read $channel]] \n]
    close $channel
    foreach keepout [lsearch -all -inline -not $keepouts {}] {
        lassign $keepout layer x1 y1 x2 y2
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    puts "eco: [llength $keepouts] keep-outs"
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
    # markers against the keep-outs alone are no fault of the layout, so the rule check after the splice judges
    detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1 -droute_end_iter 16
    write_def $results/6_eco_routed.def
}
