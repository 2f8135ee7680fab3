source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/5_route.odb
apply_dont_use
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# parasitics
# Nets the repair leaves alone keep their extracted parasitics; nets it changes are estimated from placement.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $results/5_route_$corner.spef
}

proc report_slack {label} {
    foreach {corner side} {SS max FF min} {
        puts [format "%s, %s %s: worst slack %.1f ps, total negative slack %.1f ps" $label $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
    }
}
report_slack "routed"

# cells and connections before the repair
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
    return $nets
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] [net_pins $net]
}

# the global route follows every change from here, the new clock nets among them
global_route -start_incremental

# gated branches that arrive early
# Every register counts for the port-register skew in shift mode. A clock gate whose registers all arrive more
# than TIMING_ECO_EARLY_PS before their clock's mean at SS gets a buffer after it, about 20 ps. Unset, no branch
# is delayed.
set early_limit [expr {[info exists ::env(TIMING_ECO_EARLY_PS)] ? $::env(TIMING_ECO_EARLY_PS) : ""}]
set branches {}
foreach clock [expr {$early_limit ne "" ? {clk aclk} : {}}] {
    set mean [dict get [lindex [::clock_arrival::measure $clock] 2] SS]
    dict for {pin arrivals} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {![llength $driver]} {
            continue
        }
        set gate [sta::sta_to_db_inst [get_cells -of_objects $driver]]
        while {![string match ICG* [[$gate getMaster] getName]]} {
            set input [$gate findITerm A]
            if {$input eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
                break
            }
            set gate [[[$input getNet] getFirstOutput] getInst]
        }
        if {[string match ICG* [[$gate getMaster] getName]]} {
            dict lappend branches [$gate getName] [expr {([dict get $arrivals SS] - $mean) * 1e12}]
        }
    }
}
set delayed {}
dict for {name offsets} $branches {
    if {[tcl::mathfunc::max {*}$offsets] < -$early_limit} {
        lappend delayed [list $name [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
set index 0
set dbu [$block getDbUnitsPerMicron]
foreach entry $delayed {
    set gate [$block findInst [lindex $entry 0]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name [get_nets -of_objects \
        [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction == output"]]] \
        -buffer_name clkbuf_balance_$index -net_name clknet_balance_$index \
        -location [lmap um [$gate getLocation] {expr {$um / double($dbu)}}]
    # insert_buffer appends a number to both names, so the new net is found from the gate
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
        }
    }
    incr index
}
set report [open $reports/5_eco_clock.txt w]
puts $report [format "%-60s %9s %9s %9s" "clock gate" registers "early ps" "late ps"]
foreach entry $delayed {
    puts $report [format "%-60s %9d %9.1f %9.1f" {*}$entry]
}
close $report
puts [exec cat $reports/5_eco_clock.txt]
report_slack "gated branches delayed"

# repair
# Setup is repaired by Vt, size and pin swaps alone: buffering here builds trees from the incremental global
# route, which holds no routes yet and stops the repair (RSZ-0074).
set setup_margin $::env(TIMING_ECO_SETUP_MARGIN)
set hold_margin $::env(TIMING_ECO_HOLD_MARGIN)
# Hold margin per class: with TIMING_ECO_HOLD_MARGIN_SRAM set, TIMING_ECO_HOLD_MARGIN is the other endpoints'
# margin and the SRAM input pins get theirs through the hold uncertainty of the SRAM clock pins, the sign-off
# constraints' 8 ps plus the difference (flow.sdc's 24 ps gives them 16 ps more than the rest). Unset, every
# endpoint has the one margin over flow.sdc, as before.
set hold_margin_sram [expr {[info exists ::env(TIMING_ECO_HOLD_MARGIN_SRAM)] ? $::env(TIMING_ECO_HOLD_MARGIN_SRAM) : ""}]
if {$hold_margin_sram ne ""} {
    set sram_uncertainty [expr {8 + $hold_margin_sram - $hold_margin}]
    set_clock_uncertainty -hold $sram_uncertainty \
        [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name == clk"]
    puts "timing_eco: hold margin $hold_margin ps, SRAM clock pins' hold uncertainty $sram_uncertainty ps"
}
set setup_moves {-skip_buffering -skip_gate_cloning -skip_buffer_removal}
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin {*}$setup_moves
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin {*}$setup_moves

# legalization
# cells the repair left as they were stay where they are
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# changes
set added 0
set resized 0
set moved 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        set changed 1
    } else {
        lassign [dict get $before $name] master location
        set changed 0
        if {$master ne [[$inst getMaster] getName]} {
            incr resized
            set changed 1
        }
        if {$location ne [$inst getLocation]} {
            incr moved
            set changed 1
        }
    }
    if {$changed} {
        foreach net_name [signal_nets $inst] {
            dict set touched $net_name 1
        }
    }
}
set removed [expr {[dict size $before] + $added - [llength [$block getInsts]]}]

foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}

# the touched nets lose their wiring and are routed again
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# Access points are found again for every cell: the router otherwise keeps those of the routed database, and
# a pin beside a moved or new cell was left with none (DRT-1231, ten minutes into the route).
pin_access
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# detailed route
# a pin still left without access stops the router, and the nets of its cell are then routed again
set_thread_count 8
for {set attempt 1} {1} {incr attempt} {
    set route_log $reports/5_eco_route_$attempt.log
    if {![catch {tee -file $route_log [list detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1]}]} {
        break
    }
    if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} [exec cat $route_log] -> pin]} {
        error "timing_eco: detailed route failed in attempt $attempt"
    }
    puts "timing_eco: $pin has no access point, attempt [expr {$attempt + 1}]"
    set inst [$block findInst [regsub {/[^/]+$} [regsub -all {\\} $pin {}] {}]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
    }
    if {$inst eq "NULL"} {
        error "timing_eco: no cell found for $pin"
    }
    foreach net_name [signal_nets $inst] {
        dict set touched $net_name 1
        set wire [[$block findNet $net_name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set_thread_count 4
check_antennas
global_connect
write_db $results/5_eco.odb

set report [open $reports/5_eco.txt w]
puts $report [format "cells added %d, removed %d, resized %d, moved %d; nets routed again %d" $added $removed \
    $resized $moved [dict size $touched]]
puts $report "setup margin $setup_margin ps, hold margin $hold_margin ps[expr {$hold_margin_sram ne "" ? ", SRAM input pins $hold_margin_sram ps" : ""}]"
close $report
puts [exec cat $reports/5_eco.txt]
