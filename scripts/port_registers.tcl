# Port registers: for each signal port, the flip-flops one register stage from it, found through the
# combinational cells of the database. Clocks, scan ports and the two AXI ready inputs, which feed the
# response valid logic without a register of their own, have none.

set port_register_exempt {clk aclk scan_en scan_in* scan_out* s_axi_bready s_axi_rready}

proc is_register {master} {
    set name [$master getName]
    return [expr {[string match SDF* $name] || [string match DFF* $name] || [string match ICG* $name]
        || [string match DHL* $name] || [string match DLL* $name]}]
}

proc port_exempt {name} {
    foreach pattern $::port_register_exempt {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# inputs forward to the first data pin of a register, outputs back to the first register output
proc port_register_cone {bterm} {
    set found {}
    set seen {}
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set frontier [list [$bterm getNet]]
    for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            if {$input} {
                set iterms [$net getITerms]
            } else {
                set driver [$net getFirstOutput]
                set iterms [expr {$driver eq "NULL" ? {} : [list $driver]}]
            }
            foreach iterm $iterms {
                set mterm [$iterm getMTerm]
                if {$input && [$mterm getIoType] ne "INPUT"} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[is_register $master]} {
                    if {[$mterm getName] ni {CLK SE SI}} {
                        dict set found [$inst getName] $inst
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set type [[$other getMTerm] getSigType]
                    if {$type in {POWER GROUND}} {
                        continue
                    }
                    set direction [[$other getMTerm] getIoType]
                    if {($input && $direction eq "OUTPUT") || (!$input && $direction eq "INPUT")} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict values $found]
}

# {port register} pairs, with the pin centre of each port
proc port_register_pairs {block} {
    set pairs {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND} || [port_exempt $name]} {
            continue
        }
        foreach inst [port_register_cone $bterm] {
            lappend pairs [list $bterm $inst]
        }
    }
    return $pairs
}

proc pin_centre {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {bterm block} {
    set die [$block getDieArea]
    lassign [pin_centre $bterm] x y
    set distances [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge west
    set best [lindex $distances 1]
    foreach {name distance} $distances {
        if {$distance < $best} {
            set edge $name
            set best $distance
        }
    }
    return $edge
}

# Manhattan distance from the pin centre to the register's cell centre
proc port_register_distance {bterm inst} {
    lassign [pin_centre $bterm] px py
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    return [expr {abs($cx - $px) + abs($cy - $py)}]
}
