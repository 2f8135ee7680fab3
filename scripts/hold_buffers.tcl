# hold buffers by class of path
# Every buffer that hold repair inserted (named hold<N> by the resizer) is followed forward through the other
# hold buffers to the pins it ends on, and back to the cell or port that drives its chain. Classes, first match:
#   input port    the chain starts at an input port or its port buffer
#   SRAM pin      it ends on an SRAM input pin (write data, address, enables)
#   scan hop      it ends only on SI pins of scan flip-flops
#   scan and logic  it ends on SI pins and on other pins
#   functional    every other path
# HOLD_NAMES_OUT writes the buffers' names to a file. Given such a file of the clock-tree stage as
# HOLD_TREE_NAMES, the buffers added after that stage (at global route) are counted by class as well.
# Usage: HOLD_DB=<database> [HOLD_NAMES_OUT=<file>] [HOLD_TREE_NAMES=<file>] openroad -no_init -exit scripts/hold_buffers.tcl
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
    return [expr {[regexp {^hold[0-9]+$} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}]
}

# the pins a hold buffer's chain ends on
proc sinks {inst} {
    set found {}
    set nets [list [[$inst findITerm Y] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[is_hold $load]} {
                lappend nets [[$load findITerm Y] getNet]
            } else {
                lappend found [list [[$load getMaster] getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

# the source of a hold buffer's chain: port, port buffer or cell
proc source {inst} {
    for {set depth 0} {$depth < 1000} {incr depth} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {![is_hold $inst]} {
            if {[string match input* [$inst getName]] && [llength [[[$inst findITerm A] getNet] getBTerms]]} {
                return port
            }
            return cell
        }
    }
    error "hold_buffers: loop behind [$inst getName]"
}

set tree_names {}
if {[info exists ::env(HOLD_TREE_NAMES)]} {
    set channel [open $::env(HOLD_TREE_NAMES)]
    foreach name [split [read $channel] \n] {
        if {$name ne ""} {
            dict set tree_names $name 1
        }
    }
    close $channel
}
set classes {"input port" 0 "SRAM pin" 0 "scan hop" 0 "scan and logic" 0 "functional" 0}
set later {"input port" 0 "SRAM pin" 0 "scan hop" 0 "scan and logic" 0 "functional" 0}
set total 0
set names {}
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set ends [sinks $inst]
    set si 0
    set sram 0
    set other 0
    foreach end $ends {
        lassign $end master pin
        if {[string match SDFH* $master] && $pin eq "SI"} {
            incr si
        } elseif {[string match fakeram* $master]} {
            incr sram
        } else {
            incr other
        }
    }
    if {[source $inst] eq "port"} {
        set class "input port"
    } elseif {$sram} {
        set class "SRAM pin"
    } elseif {$si && !$other} {
        set class "scan hop"
    } elseif {$si} {
        set class "scan and logic"
    } else {
        set class "functional"
    }
    dict incr classes $class
    lappend names [$inst getName]
    if {[dict size $tree_names] && ![dict exists $tree_names [$inst getName]]} {
        dict incr later $class
    }
}
if {[info exists ::env(HOLD_NAMES_OUT)]} {
    set channel [open $::env(HOLD_NAMES_OUT) w]
    puts $channel [join $names \n]
    close $channel
}
puts "hold buffers in $::env(HOLD_DB)"
if {[dict size $tree_names]} {
    puts [format "  %-16s %6s %12s" class all "after tree"]
    dict for {class count} $classes {
        puts [format "  %-16s %6d %12d" $class $count [dict get $later $class]]
    }
    puts [format "  %-16s %6d %12d" total $total [tcl::mathop::+ {*}[dict values $later]]]
} else {
    dict for {class count} $classes {
        puts [format "  %-16s %6d" $class $count]
    }
    puts [format "  %-16s %6d" total $total]
}
