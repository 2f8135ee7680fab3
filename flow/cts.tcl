source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_scan.odb
apply_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform's clock wire is M2-like, and the tree is routed on M4 and above
set_wire_rc -clock -layer M5

# SRAM clocks
# the tree builder would give the SRAMs a tree of their own, clocked well ahead of the flops, so they wait
# until the register tree is built
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm clk] disconnect
        lappend srams $inst
    }
}

# clock tree
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
    -sink_clustering_size 20 -sink_clustering_max_diameter 20

# ungated tree, each buffer with the flops it drives and whether it drives other buffers too
proc tree_buffers {block port} {
    set found {}
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        set flops {}
        set branch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
                set branch 1
            } elseif {[string match SDF* $master]} {
                lappend flops $iterm
            }
        }
        set driver [$net getFirstOutput]
        if {[llength $flops] && $driver ne "NULL"} {
            lappend found [list [$driver getInst] $branch $flops]
        }
    }
    return $found
}

proc tree_leaves {block port} {
    set leaves {}
    foreach entry [tree_buffers $block $port] {
        lassign $entry buffer branch flops
        if {!$branch} {
            lappend leaves $buffer
        }
    }
    return $leaves
}

proc nearest {x y candidates} {
    set best ""
    foreach candidate $candidates {
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# SRAM clocks
# each SRAM gets a buffer of its own by its clock pin, driven from the input of the nearest leaf, so it is
# clocked with the flops and its 25 fF stay off their leaf
set clk_leaves [tree_leaves $block clk]
set index 0
foreach sram $srams {
    set pin [[$sram findITerm clk] getBBox]
    lassign [nearest [$pin xMin] [$pin yMin] $clk_leaves] best best_distance
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clk_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    set box [$sram getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
        set x [expr {[$box xMax] + 2 * $dbu}]
    }
    $buffer setLocation $x [$pin yMin]
    $buffer setPlacementStatus PLACED
    puts [format "%s clock from %s, %.1f um away" [$sram getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr index
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clocks.tcl]

# flops on branch nets
# the builder leaves a few flops on nets that also feed buffers, where they see a long wire and a slow edge,
# so each moves to the nearest leaf
foreach clock {clk aclk} {
    set leaves [tree_leaves $block $clock]
    set moved 0
    foreach entry [tree_buffers $block $clock] {
        lassign $entry buffer branch flops
        if {!$branch} {
            continue
        }
        foreach iterm $flops {
            lassign [[$iterm getInst] getLocation] x y
            set leaf [lindex [nearest $x $y $leaves] 0]
            $iterm disconnect
            $iterm connect [[$leaf findITerm Y] getNet]
            incr moved
        }
    }
    puts "$clock flops moved from branch nets: $moved"
}
estimate_parasitics -placement

# leaves behind a macro
# A leaf whose parent lies on the other side of a macro column is reached by a wire around or over the column,
# which global routing can lengthen several times over where the tracks over the macro are taken (a west-edge
# leaf once got a 130 um path and 137 ps of slew at FF). Such leaves get a parent of their own at the same
# level: a buffer driven from their old parent's input net, placed beside the nearest buffer that drives
# other leaves and reaches them on an L-shaped path without crossing a macro, at most 20 um further from them
# than their old parent.
proc crosses_macro {x1 y1 x2 y2 boxes} {
    foreach path [list [list $x1 $y1 $x2 $y1 $x2 $y2] [list $x1 $y1 $x1 $y2 $x2 $y2]] {
        lassign $path ax ay bx by cx cy
        set blocked 0
        foreach box $boxes {
            lassign $box xl yl xh yh
            # the horizontal and the vertical leg of the path
            foreach {sx sy ex ey} [list $ax $ay $bx $by $bx $by $cx $cy] {
                if {max($sx, $ex) > $xl && min($sx, $ex) < $xh && max($sy, $ey) > $yl && min($sy, $ey) < $yh} {
                    set blocked 1
                }
            }
        }
        if {!$blocked} {
            return 0
        }
    }
    return 1
}

set macro_boxes {}
foreach sram $srams {
    set box [$sram getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set index 0
foreach clock {clk aclk} {
    set leaves [tree_leaves $block $clock]
    set parents {}
    foreach leaf $leaves {
        set driver [[[$leaf findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL"} {
            dict set parents [$driver getInst] 1
        }
    }
    set parents [dict keys $parents]
    # the leaves to move, by old parent and by the buffer that they are to sit beside
    set moves {}
    foreach leaf $leaves {
        set parent [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
        lassign [$leaf getLocation] lx ly
        lassign [$parent getLocation] px py
        if {![crosses_macro $px $py $lx $ly $macro_boxes]} {
            continue
        }
        set best ""
        set limit [expr {abs($px - $lx) + abs($py - $ly) + 20 * $dbu}]
        foreach candidate $parents {
            if {$candidate eq $parent} {
                continue
            }
            lassign [$candidate getLocation] cx cy
            if {[crosses_macro $cx $cy $lx $ly $macro_boxes]} {
                continue
            }
            set distance [expr {abs($cx - $lx) + abs($cy - $ly)}]
            if {$distance <= $limit && ($best eq "" || $distance < $best_distance)} {
                set best $candidate
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            puts "[$leaf getName]: its parent [$parent getName] lies behind a macro, and no buffer nearby reaches it"
            continue
        }
        dict lappend moves [list $parent $best] $leaf
    }
    dict for {key moved} $moves {
        lassign $key parent beside
        set name clkbuf_detour_${index}_$clock
        set buffer [odb::dbInst_create $block [$parent getMaster] $name]
        set net [odb::dbNet_create $block clknet_detour_${index}_$clock]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$parent findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        foreach leaf $moved {
            [$leaf findITerm A] disconnect
            [$leaf findITerm A] connect $net
        }
        lassign [$beside getLocation] x y
        $buffer setLocation $x [expr {$y + [[$beside getMaster] getHeight]}]
        $buffer setPlacementStatus PLACED
        puts "$name beside [$beside getName], from the input of [$parent getName]: [join [lmap leaf $moved {$leaf getName}] {, }]"
        incr index
    }
}
estimate_parasitics -placement

# register latencies in ps at every corner, grouped by the buffer that drives them
proc latencies_by_leaf {clock} {
    set leaves {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        set net [get_nets -of_objects $pin]
        set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
        dict for {corner seconds} $corners {
            dict lappend leaves $driver $corner [expr {$seconds * 1e12}]
        }
    }
    return [dict map {driver values} $leaves {
        set means {}
        foreach {corner value} $values {
            dict lappend means $corner $value
        }
        dict map {corner list} $means {expr {[tcl::mathop::+ {*}$list] / [llength $list]}}
    }]
}

# the builder's delay buffers can carry the ungated registers past the gated ones, so the latest are taken off
# while the ungated mean stays over 10 ps late
foreach clock {clk aclk} {
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} {
        continue
    }
    set ungated {}
    foreach leaf [tree_leaves $block $clock] {
        lappend ungated $leaf
    }
    while {1} {
        set leaves [latencies_by_leaf $clock]
        set all [expr {[dict get [lindex [::clock_arrival::measure $clock] 2] SS] * 1e12}]
        set sum 0.0
        foreach leaf $ungated {
            set sum [expr {$sum + [dict get $leaves $leaf SS]}]
        }
        set offset [expr {$sum / [llength $ungated] - $all}]
        set driver [[[$root findITerm A] getNet] getFirstOutput]
        puts [format "%s ungated registers %+.1f ps from the mean" $clock $offset]
        if {$offset < 10 || $driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
            break
        }
        set name [[$driver getInst] getName]
        puts "removing $name"
        remove_buffers $name
        estimate_parasitics -placement
    }
}

# SRAM clock branches
# The SRAM's hold time is 50 ps on a typical-only view, while its reads had over 500 ps of setup slack at SS, so
# the SRAMs are clocked ahead of the flops, on a branch of their own near the top of clk's tree. Each SRAM's tap
# is followed up the tree to the net below the buffer at the clock port; the SRAMs under one buffer on that net
# share a branch buffer placed beside it, which drives their own buffers. The top net sees one more input and no
# long wire, and the SRAMs' path has fewer buffers than the flops' (the root's delay buffers among them).
proc sram_arrival {sram corner} {
    foreach cell [get_cells -hierarchical *u_macro] {
        if {[sta::sta_to_db_inst $cell] eq $sram} {
            set pin [get_pins -of_objects $cell -filter "name == clk"]
        }
    }
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk $corner] * 1e12}]
}

# the root net and, under it, the first-level net that each SRAM's tap hangs from
set branches {}
foreach sram $srams {
    set buffer [[[[$sram findITerm clk] getNet] getFirstOutput] getInst]
    set net [[$buffer findITerm A] getNet]
    set first ""
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            break
        }
        set upper [[[$driver getInst] findITerm A] getNet]
        if {[llength [$upper getBTerms]]} {
            break
        }
        set first [$driver getInst]
        set root_net $upper
        set net $upper
    }
    if {$first eq ""} {
        error "cts: no first-level buffer above [$sram getName]"
    }
    dict lappend branches $first $buffer
}
set index 0
dict for {first buffers} $branches {
    set branch [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clkbuf_sram_branch_$index]
    set net [odb::dbNet_create $block clk_sram_branch_$index]
    $net setSigType CLOCK
    [$branch findITerm A] connect $root_net
    [$branch findITerm Y] connect $net
    foreach buffer $buffers {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
    }
    lassign [$first getLocation] x y
    $branch setLocation [expr {$x + 2 * $dbu}] $y
    $branch setPlacementStatus PLACED
    puts "clkbuf_sram_branch_$index from [$root_net getName] by [$first getName], [llength $buffers] SRAMs"
    incr index
}
estimate_parasitics -placement
set mean [expr {[dict get [lindex [::clock_arrival::measure clk] 2] SS] * 1e12}]
foreach sram $srams {
    puts [format "%s clock %.1f ps at SS, clk mean %.1f ps" [$sram getName] [sram_arrival $sram SS] $mean]
}

# port registers
# each leaf that clocks a port register more than 10 ps off the mean is resized to bring its port registers
# nearest the mean at every corner
# a swapped cell loses the parasitics of its nets until they are estimated again
proc port_offset {pins means} {
    sta::worst_slack_cmd max
    set off 0.0
    foreach pin $pins {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner seconds} $corners {
                set off [expr {max($off, abs($seconds * 1e12 - [dict get $means $corner]))}]
            }
        }
    }
    return $off
}

set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
foreach clock {clk aclk} {
    set means [dict map {corner seconds} [lindex [::clock_arrival::measure $clock] 2] {expr {$seconds * 1e12}}]
    set port_registers [port_registers]
    set by_leaf {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
        if {[get_full_name [$pin instance]] in $port_registers} {
            set net [get_nets -of_objects $pin]
            set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
            dict lappend by_leaf $driver $pin
        }
    }
    dict for {leaf pins} $by_leaf {
        set off [port_offset $pins $means]
        if {$off <= 10 || ![string match BUF* [[$leaf getMaster] getName]]} {
            continue
        }
        set original [[$leaf getMaster] getName]
        set best $original
        set best_off $off
        foreach size $leaf_sizes {
            $leaf swapMaster [$db findMaster $size]
            estimate_parasitics -placement
            set size_off [port_offset $pins $means]
            if {$size_off < $best_off - 1} {
                set best $size
                set best_off $size_off
            }
        }
        $leaf swapMaster [$db findMaster $best]
        estimate_parasitics -placement
        puts [format "%s %s to %s, port registers %.1f ps off the mean, were %.1f" [$leaf getName] $original $best \
            $best_off $off]
    }
}
estimate_parasitics -placement

# one insertion delay
# aclk's tree is the smaller, so buffers go ahead of its root until its mean is within 8 ps of clk's at SS
set index 0
while {1} {
    set clk_mean [dict get [lindex [::clock_arrival::measure clk] 2] SS]
    set aclk_mean [dict get [lindex [::clock_arrival::measure aclk] 2] SS]
    set gap [expr {($clk_mean - $aclk_mean) * 1e12}]
    puts [format "clk mean minus aclk mean %.1f ps" $gap]
    if {$gap < 8 || $index == 12} {
        break
    }
    set root [get_pins -of_objects [get_nets aclk] -filter "direction == input"]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net aclk -buffer_name clkbuf_aclk_delay_$index \
        -net_name aclk_delay_$index -location [lmap um [[sta::sta_to_db_inst [lindex [get_cells -of_objects $root] 0]] getLocation] {expr {$um / double($dbu)}}]
    estimate_parasitics -placement
    incr index
}

set clock_file $reports/4_cts_clocks.txt
file delete $clock_file
clock_report $clock_file "after the tree, ideal data wires"

# scan chains stitched again from the tree, before hold repair
source [file join [file dirname [info script]] scan_order.tcl]
::scan_order::reorder $block $reports
estimate_parasitics -placement

detailed_placement
estimate_parasitics -placement

# timing repair on the built tree
# the SDC is read again so that port delays count from the mean register arrival
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
set setup_margin [expr {[info exists ::env(CTS_SETUP_MARGIN)] ? $::env(CTS_SETUP_MARGIN) : 5}]
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $results/4_cts.odb

# reports
estimate_parasitics -placement
clock_report $clock_file "after repair and legalization"
puts [exec cat $clock_file]
set report $reports/4_cts_timing.txt
report_checks -path_delay max -corner SS -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $report
report_checks -path_delay min -corner FF -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
foreach {corner side} {SS max FF min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $corner $side]]
    set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]
    set line [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $slack $tns]
    puts $line
    exec echo $line >> $report
}
report_design_area
