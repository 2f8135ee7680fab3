source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# a speed grade's timing ECO (ROUTED_STAGE=5_eco) stands between routing and this stage
set routed [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_route"}]
read_db $results/$routed.odb
set block [ord::get_db_block]

# filler
# the SLVT cells that timing repair may swap in take fillers of their own implant
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

# every supply pin on its net
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                incr open
            }
        }
    }
}
if {$open} {
    error "final: $open supply pins not on VDD or VSS"
}

# scan chains
# each chain is traced from its scan_in through SI, QN and any buffers to its scan_out, on one clock
proc next_in_chain {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set gate [[$net getFirstOutput] getInst]
        set net [[$gate findITerm [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set report [open $reports/6_final_chains.txt w]
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    while {1} {
        set next [next_in_chain $net]
        if {[llength $next] != 1} {
            error "final: chain $chain branches or breaks after $length flops"
        }
        set next [lindex $next 0]
        if {[string match scan_out* $next]} {
            break
        }
        dict set clocks [clock_port $next] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$next ne "scan_out\[$chain\]" || [dict size $clocks] != 1} {
        error "final: chain $chain ends at $next on clocks [dict keys $clocks]"
    }
    puts $report "chain $chain: [dict keys $clocks], $length flops, scan_in\[$chain\] to $next"
    incr stitched $length
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts $report "$stitched of $flops scan flip-flops on the chains"
close $report
puts [exec cat $reports/6_final_chains.txt]
if {$stitched != $flops} {
    error "final: $stitched of $flops scan flip-flops are on the chains"
}

write_db $results/6_final.odb
write_def $results/6_final.def

# the netlist leaves out cells without logic, so that it simulates from the Liberty models
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $results/6_final.v

# cells
set report [open $reports/6_final_layout.txt w]
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr cells macro
    } elseif {[string match FILLER* $name]} {
        dict incr cells filler
    } elseif {[string match TAPCELL* $name]} {
        dict incr cells tap
    } else {
        dict incr cells logic
        if {[string match *_SL $name]} {
            dict incr cells slvt
        }
        if {[string match BUF* $name] || [string match HB* $name]} {
            dict incr cells buffer
        }
        if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
            dict incr cells clock_buffer
        }
    }
}
dict for {kind count} $cells {
    puts $report [format "%-13s %6d" $kind $count]
}
puts $report [format "SLVT share %.1f %%" [expr {100.0 * [expr {[dict exists $cells slvt] ? [dict get $cells slvt] : 0}] / [dict get $cells logic]}]]
close $report
puts [exec cat $reports/6_final_layout.txt]

save_image -width 1600 -display_option {{Nets/*} false} $reports/6_final_layout.png
