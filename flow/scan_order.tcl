# scan order from the clock tree
# Sourced by cts.tcl once the tree is built and balanced, ahead of timing repair. The chains stitched after
# placement are taken apart and stitched again from the tree: the flops of one leaf buffer or clock gate follow
# each other, and a chain crosses from one such group to the next in falling order of clock arrival at FF, so
# that every crossing runs from a later clock to an earlier one and gains hold slack from the skew. Only the SI
# connections and the scan-out buffers change; the flops stay where placement put them and the tree stays as
# built. Chains keep their ports and clocks: 0 to 6 on clk, of equal length within one flop, and 7 on aclk.

namespace eval scan_order {
    variable clock_chains {clk {0 1 2 3 4 5 6} aclk {7}}
    # pieces whose clocks lie within this many ps of the latest left are taken in order of distance, which
    # shortens the scan wire and costs a crossing at most this much hold slack
    variable window 4.0
    # a flop whose paths at SS have less slack than this at the tree stage drives an SI further away than
    # hop_length through a buffer beside it, so that the scan wire does not load its functional net
    variable critical 150.0
    variable hop_length 10.0
}

proc ::scan_order::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the net that drives the first SI of a chain: the scan-in port's net, or its port buffer's output
proc ::scan_order::head_net {block index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $net
            }
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            break
        }
        set net $next
    }
    error "scan_order: no scan flip-flop found behind scan_in\[$index\]"
}

# a buffer whose output now drives nothing goes, and so in turn does the one before it
proc ::scan_order::remove_unloaded {block net keep} {
    set removed 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        set driver [$net getFirstOutput]
        if {$loads || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst getName] in $keep} {
            break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
    }
    return $removed
}

# a path through the flops of one piece, each step to the nearest flop not yet taken, from the flop nearest (x, y)
proc ::scan_order::walk {flops x y} {
    set left {}
    foreach inst $flops {
        lappend left [list {*}[centre $inst] $inst]
    }
    set order {}
    while {[llength $left]} {
        set best 0
        set best_distance ""
        set index 0
        foreach entry $left {
            lassign $entry fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] x y inst
        lappend order $inst
        set left [lreplace $left $best $best]
    }
    return $order
}

# groups in order of their centres from west to east, cut into chains of equal length; a group that a cut
# falls in is split by x between the two chains
proc ::scan_order::pieces {groups count} {
    set entries {}
    set total 0
    dict for {leaf flops} $groups {
        set sum 0
        set sorted {}
        foreach inst $flops {
            set x [lindex [centre $inst] 0]
            incr sum $x
            lappend sorted [list $x $inst]
        }
        lappend entries [list [expr {double($sum) / [llength $flops]}] $leaf \
            [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 1}]]
        incr total [llength $flops]
    }
    set entries [lsort -real -index 0 $entries]
    set chains {}
    set chain {}
    set placed 0
    set chain_index 0
    set size [expr {$total / $count}]
    foreach entry $entries {
        lassign $entry x leaf flops
        while {[llength $flops]} {
            set room [expr {$size - $placed}]
            set take [lrange $flops 0 [expr {$room - 1}]]
            set flops [lrange $flops $room end]
            lappend chain [list $leaf $take]
            incr placed [llength $take]
            if {$placed == $size && $chain_index < $count - 1} {
                lappend chains $chain
                set total [expr {$total - $placed}]
                incr chain_index
                set size [expr {$total / ($count - $chain_index)}]
                set chain {}
                set placed 0
            }
        }
    }
    lappend chains $chain
    return $chains
}

proc ::scan_order::reorder {block reports} {
    variable clock_chains
    variable window
    variable critical
    variable hop_length
    set dbu [$block getDbUnitsPerMicron]

    # clock arrival of every scan flop at FF and SS, and its leaf
    set arrival {}
    set sta_cells {}
    set groups {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set by_leaf {}
        dict for {pin corners} $pins {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {![string match SDFH* [[$inst getMaster] getName]]} {
                continue
            }
            dict set arrival $inst [dict map {corner seconds} $corners {expr {$seconds * 1e12}}]
            dict set sta_cells $inst [$pin instance]
            dict lappend by_leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst] $inst
        }
        dict set groups $clock $by_leaf
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    if {$scan_flops != [dict size $arrival]} {
        error "scan_order: [dict size $arrival] of $scan_flops scan flip-flops have a clock arrival"
    }
    if {[lsort [dict keys $groups]] ne [lsort [dict keys $clock_chains]]} {
        error "scan_order: clocks [dict keys $groups], chains are planned for [dict keys $clock_chains]"
    }

    # take the chains apart
    set heads {}
    dict for {clock indices} $clock_chains {
        foreach index $indices {
            dict set heads $index [head_net $block $index]
        }
    }
    set keep {}
    for {set index 0} {$index < 8} {incr index} {
        lappend keep scan_out_buffer_$index
    }
    set old_nets {}
    set old_length 0
    foreach inst [dict keys $arrival] {
        set si [$inst findITerm SI]
        set net [$si getNet]
        if {$net eq "NULL"} {
            error "scan_order: [$inst getName] has no SI connection"
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [centre [$driver getInst]] dx dy
            lassign [centre $inst] x y
            set old_length [expr {$old_length + abs($x - $dx) + abs($y - $dy)}]
        }
        $si disconnect
        dict set old_nets [$net getId] $net
    }
    set removed 0
    foreach net [dict values $old_nets] {
        if {$net ni [dict values $heads]} {
            incr removed [remove_unloaded $block $net $keep]
        }
    }

    # stitch again
    set report [open $reports/4_scan_chains.txt w]
    puts $report "scan chains ordered from the clock tree (flow/scan_order.tcl)"
    puts $report "groups are the flops of one leaf buffer or clock gate; arrival is the clock latency at FF"
    puts $report [format "%-6s %-5s %6s %7s %9s %16s %18s %12s" chain clock flops groups crossings "arrival FF ps" \
        "worst crossing ps" "length um"]
    set orders {}
    set new_length 0
    dict for {clock indices} $clock_chains {
        set chains [pieces [dict get $groups $clock] [llength $indices]]
        foreach index $indices pieces $chains {
            # pieces from the latest clock to the earliest
            set ranked {}
            foreach piece $pieces {
                lassign $piece leaf flops
                set sum 0.0
                foreach inst $flops {
                    set sum [expr {$sum + [dict get $arrival $inst FF]}]
                }
                lappend ranked [list [expr {$sum / [llength $flops]}] $leaf $flops]
            }
            set ranked [lsort -real -decreasing -index 0 $ranked]
            set head [dict get $heads $index]
            set port_pin [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
            set x [expr {([$port_pin xMin] + [$port_pin xMax]) / 2}]
            set y [$port_pin yMin]
            set order {}
            set sequence {}
            while {[llength $ranked]} {
                # of the pieces within the window of the latest left, the one that starts nearest
                set latest [lindex $ranked 0 0]
                set best 0
                set best_distance ""
                set position 0
                foreach entry $ranked {
                    if {[lindex $entry 0] < $latest - $window} {
                        break
                    }
                    foreach inst [lindex $entry 2] {
                        lassign [centre $inst] fx fy
                        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                        if {$best_distance eq "" || $distance < $best_distance} {
                            set best $position
                            set best_distance $distance
                        }
                    }
                    incr position
                }
                set entry [lindex $ranked $best]
                set ranked [lreplace $ranked $best $best]
                lappend sequence $entry
                set walked [walk [lindex $entry 2] $x $y]
                lappend order {*}$walked
                lassign [centre [lindex $walked end]] x y
            }
            set ranked $sequence
            set previous $head
            set previous_inst ""
            set crossings 0
            set worst ""
            set length 0
            foreach inst $order {
                [$inst findITerm SI] connect $previous
                if {$previous_inst ne ""} {
                    lassign [centre $previous_inst] px py
                    lassign [centre $inst] x y
                    incr length [expr {abs($x - $px) + abs($y - $py)}]
                    set launch_leaf [[[[$previous_inst findITerm CLK] getNet] getFirstOutput] getInst]
                    set capture_leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
                    if {$launch_leaf ne $capture_leaf} {
                        incr crossings
                        # hold gains where the launch clock is later than the capture clock
                        set gain [expr {[dict get $arrival $previous_inst FF] - [dict get $arrival $inst FF]}]
                        if {$worst eq "" || $gain < $worst} {
                            set worst $gain
                        }
                    }
                }
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    error "scan_order: [$inst getName] has no QN net"
                }
                set previous_inst $inst
            }
            set buffer [$block findInst scan_out_buffer_$index]
            [$buffer findITerm A] disconnect
            [$buffer findITerm A] connect $previous
            lassign [centre $previous_inst] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set new_length [expr {$new_length + $length}]
            puts $report [format "%-6d %-5s %6d %7d %9d %7.1f to %6.1f %18s %12.1f" $index $clock [llength $order] \
                [llength $ranked] $crossings [lindex $ranked 0 0] [lindex $ranked end 0] \
                [expr {$worst eq "" ? "none" : [format "%+.1f" $worst]}] [expr {double($length) / $dbu}]]
            dict set orders $index $order
        }
    }

    # long hops from flops on near-critical paths get a buffer beside the launching flop
    set hop_buffers 0
    dict for {index order} $orders {
        foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
            lassign [centre $launch] lx ly
            lassign [centre $capture] cx cy
            if {abs($lx - $cx) + abs($ly - $cy) <= $hop_length * $dbu} {
                continue
            }
            set qn [get_pins -of_objects [dict get $sta_cells $launch] -filter "name == QN"]
            set slack [get_property $qn slack_max]
            if {$slack eq "" || $slack eq "INF" || $slack >= $critical} {
                continue
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] \
                scan_hop_buffer_$hop_buffers]
            set net [odb::dbNet_create $block scan_hop_$hop_buffers]
            [$buffer findITerm A] connect [[$launch findITerm QN] getNet]
            [$buffer findITerm Y] connect $net
            [$capture findITerm SI] disconnect
            [$capture findITerm SI] connect $net
            $buffer setLocation $lx $ly
            $buffer setPlacementStatus PLACED
            puts [format "scan_hop_buffer_%d after %s (%.1f ps at SS), %.1f um to the next SI" $hop_buffers \
                [$launch getName] $slack [expr {double(abs($lx - $cx) + abs($ly - $cy)) / $dbu}]]
            incr hop_buffers
        }
    }

    puts $report ""
    puts $report [format "hops over %.0f um from a flop with under %.0f ps of setup slack at SS, buffered: %d" \
        $hop_length $critical $hop_buffers]
    puts $report [format "flop to flop scan length %.0f um, was %.0f um; scan buffers removed: %d" \
        [expr {double($new_length) / $dbu}] [expr {double($old_length) / $dbu}] $removed]
    puts $report "worst crossing: the least hold gain of a crossing from its clock skew at FF (positive is a gain)"
    puts $report ""
    dict for {index order} $orders {
        puts $report "chain $index, scan_in to scan_out: flop, x um, y um, leaf, arrival FF ps"
        foreach inst $order {
            lassign [centre $inst] x y
            set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
            puts $report [format "  %-66s %8.3f %8.3f %-28s %6.1f" [$inst getName] [expr {double($x) / $dbu}] \
                [expr {double($y) / $dbu}] [$leaf getName] [dict get $arrival $inst FF]]
        }
    }
    close $report
    puts [exec head -14 $reports/4_scan_chains.txt]
}
