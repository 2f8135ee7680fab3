source [file join [file dirname [info script]] platform.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/3_place.odb
apply_dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# clock domains
# a flop's clock is found by walking back through clock gates to the port
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set gate [$driver getInst]
        set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
        set net [[$gate findITerm $input] getNet]
    }
    error "scan: no clock port found for [$inst getName]"
}

set flops {clk {} aclk {}}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_port $inst] $inst
    }
}
puts "scan flip-flops: clk [llength [dict get $flops clk]], aclk [llength [dict get $flops aclk]]"

# tie cells
# every SI has a tie cell of its own from the floorplan, and every scan_out a tie low from synthesis
proc remove_tie {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set tie [$driver getInst]
    odb::dbInst_destroy $tie
    if {![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
    return 1
}
set removed 0
foreach clock {clk aclk} {
    foreach inst [dict get $flops $clock] {
        set si [$inst findITerm SI]
        set net [$si getNet]
        $si disconnect
        if {[llength [$net getITerms]] == 1} {
            incr removed [remove_tie $net]
        }
    }
}
for {set chain 0} {$chain < 8} {incr chain} {
    incr removed [remove_tie [[$block findBTerm "scan_out\[$chain\]"] getNet]]
}
puts "tie cells removed: $removed"

# chain order
# flops are split into vertical strips of equal count, one per chain, west to east as the scan pins are.
# Each strip is walked up and down in an even number of columns, so a chain starts and ends at the south edge.
proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc snake {insts column_width} {
    set placed {}
    foreach inst $insts {
        lappend placed [list {*}[location $inst] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set width [expr {[lindex $placed end 0] - [lindex $placed 0 0]}]
    set columns [expr {max(2, 2 * round($width / (2.0 * $column_width)))}]
    set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $placed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
        foreach member [lsort -integer $direction -index 1 $members] {
            lappend order [lindex $member 2]
        }
    }
    return $order
}

proc split_strips {insts count} {
    set placed {}
    foreach inst $insts {
        lappend placed [list [lindex [location $inst] 0] $inst]
    }
    set placed [lsort -integer -index 0 $placed]
    set strips {}
    set start 0
    for {set strip 0} {$strip < $count} {incr strip} {
        set size [expr {([llength $placed] - $start) / ($count - $strip)}]
        set end [expr {$start + $size - 1}]
        lappend strips [lmap member [lrange $placed $start $end] {lindex $member 1}]
        set start [expr {$end + 1}]
    }
    return $strips
}

set dbu [$block getDbUnitsPerMicron]
set column_width [expr {4 * $dbu}]
set chains {}
foreach strip [split_strips [dict get $flops clk] 7] {
    lappend chains [list clk [snake $strip $column_width]]
}
lappend chains [list aclk [snake [dict get $flops aclk] $column_width]]

# stitching
# SDFH has only QN, so every stage inverts the data it shifts
set scan_enable [$block findNet scan_en]
set report [open $reports/3_scan_chains.txt w]
puts $report [format "%-6s %-5s %-12s %-12s %7s" chain clock "scan in" "scan out" flops]
set index 0
foreach entry $chains {
    lassign $entry clock order
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set previous $scan_in
    foreach inst $order {
        if {[[$inst findITerm SE] getNet] eq "NULL"} {
            error "scan: [$inst getName] has no scan enable"
        }
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set last [lindex $order end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    $buffer setLocation {*}[location $last]
    $buffer setPlacementStatus PLACED
    puts $report [format "%-6d %-5s %-12s %-12s %7d" $index $clock "scan_in\[$index\]" "scan_out\[$index\]" [llength $order]]
    dict set orders $index $order
    incr index
}
puts $report ""
dict for {chain order} $orders {
    puts $report "chain $chain, scan_in to scan_out"
    foreach inst $order {
        lassign [location $inst] x y
        puts $report [format "  %-70s %8.3f %8.3f" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $report
puts [exec head -10 $reports/3_scan_chains.txt]

# port buffers
# the scan outputs have theirs already, and are kept out while the others are buffered
read_sdc constraints/flow.sdc
source $platform/setRC.tcl
set scan_outputs [get_nets [lmap index {0 1 2 3 4 5 6 7} {[[$block findBTerm "scan_out\[$index\]"] getNet] getName}]]
set_dont_touch $scan_outputs
buffer_ports
unset_dont_touch $scan_outputs

# scan enable tree
# the placement repair left scan_en as a chain of buffers over 800 ps long, so it is rebuilt as a tree: a buffer
# for each 12 um tile of loads, one over those in each of twelve regions of the die, and one by the port
proc scan_enable_buffers {block} {
    set names {}
    set nets [list [[$block findBTerm scan_en] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                lappend names [$inst getName]
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $names
}

proc drive {block master name loads} {
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

set old_buffers [scan_enable_buffers $block]
if {[llength $old_buffers]} {
    remove_buffers {*}$old_buffers
}
set scan_enable [[$block findBTerm scan_en] getNet]
set die [$block getDieArea]
set tile [expr {12 * $dbu}]
set tiles {}
foreach iterm [$scan_enable getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles [list [expr {$x / $tile}] [expr {$y / $tile}]] $iterm
}
set regions {}
set index 0
dict for {key loads} $tiles {
    set loads [lsort -command {apply {{a b} {expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $loads]
    for {set start 0} {$start < [llength $loads]} {incr start 32} {
        set input [drive $block BUFx4_ASAP7_75t_L scan_enable_leaf_$index [lrange $loads $start [expr {$start + 31}]]]
        lassign [[$input getInst] getLocation] x y
        dict lappend regions [list [expr {4 * ($x - [$die xMin]) / [$die dx]}] [expr {3 * ($y - [$die yMin]) / [$die dy]}]] $input
        incr index
    }
}
set tops {}
set index 0
dict for {key inputs} $regions {
    lappend tops [drive $block BUFx12f_ASAP7_75t_L scan_enable_region_$index $inputs]
    incr index
}
set root [drive $block BUFx24_ASAP7_75t_L scan_enable_root $tops]
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
[$root getInst] setLocation [$pin xMin] [expr {[$pin yMin] + 3 * $dbu}]
$root connect $scan_enable
puts "scan enable tree: $index regions, [llength [scan_enable_buffers $block]] buffers"

# legalization and repair
global_connect
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $results/3_scan.odb

# scan wire
set length 0
foreach entry $chains {
    set previous ""
    foreach inst [lindex $entry 1] {
        lassign [location $inst] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + abs($x - $px) + abs($y - $py)}]
        }
        set previous [list $x $y]
    }
}
puts [format "flop to flop scan length %.0f um" [expr {double($length) / $dbu}]]
report_design_area
