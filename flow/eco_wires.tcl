# wiring moved between the patched database and the scratch routing session

# routed wiring of the named nets, from the NETS section of a DEF, one list of paths a net
proc def_wiring {file names} {
    set wanted {}
    foreach name $names {
        dict set wanted [string map {\\ {}} $name] $name
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text]
    if {$first < 0 || $last < 0} {
        error "eco: $file has no NETS section"
    }
    set wiring {}
    foreach entry [lrange [split [string range $text $first $last] ";"] 0 end-1] {
        set tokens [regexp -all -inline {\S+} $entry]
        set start [lsearch -exact $tokens -]
        if {$start < 0} {
            continue
        }
        set name [string map {\\ {}} [lindex $tokens $start+1]]
        if {![dict exists $wanted $name]} {
            continue
        }
        set routed [lsearch -exact $tokens ROUTED]
        if {$routed < 0} {
            error "eco: [dict get $wanted $name] has no routing in $file"
        }
        set paths {}
        set path {}
        set point {}
        set index [expr {$routed + 1}]
        while {$index < [llength $tokens]} {
            set token [lindex $tokens $index]
            if {$token eq "NEW" || $token eq "+"} {
                lappend paths $path
                set path {}
                if {$token eq "+"} {
                    break
                }
            } elseif {$token eq "("} {
                set close [lsearch -exact -start $index $tokens )]
                set values [lrange $tokens $index+1 $close-1]
                if {[lindex $tokens $index-1] eq "RECT"} {
                    lappend path [list rect {*}$values]
                } else {
                    foreach axis {0 1} {
                        if {[lindex $values $axis] eq "*"} {
                            lset values $axis [lindex $point $axis]
                        }
                    }
                    set point [lrange $values 0 1]
                    lappend path [list point {*}$values]
                }
                set index $close
            } elseif {$token eq "RECT"} {
            } elseif {$path eq ""} {
                lappend path [list layer $token]
            } elseif {$token eq "TAPER"} {
            } elseif {[regexp {^(MASK|VIRTUAL|STYLE|TAPERRULE)$} $token]} {
                error "eco: $token in the wiring of [dict get $wanted $name] not handled"
            } else {
                lappend path [list via $token]
            }
            incr index
        }
        if {$path ne ""} {
            lappend paths $path
        }
        dict set wiring [dict get $wanted $name] $paths
    }
    foreach name $names {
        if {![dict exists $wiring $name]} {
            error "eco: no wiring for $name in $file"
        }
    }
    return $wiring
}

# a new wire for a net from its paths, encoded as the DEF reader encodes it
proc wire_from_paths {net paths} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    if {[$net getWire] ne "NULL"} {
        error "eco: [$net getName] still has a wire"
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    foreach path $paths {
        foreach item $path {
            set values [lrange $item 1 end]
            switch [lindex $item 0] {
                layer { $encoder newPath [$tech findLayer [lindex $values 0]] ROUTED }
                point { $encoder addPoint {*}$values }
                rect { $encoder addRect {*}$values }
                via {
                    set via [$tech findVia [lindex $values 0]]
                    if {$via ne "NULL"} {
                        $encoder addTechVia $via
                    } else {
                        set via [$block findVia [lindex $values 0]]
                        if {$via eq "NULL"} {
                            error "eco: via [lindex $values 0] is in neither the technology nor the block"
                        }
                        $encoder addVia $via
                    }
                }
            }
        }
    }
    $encoder end
}

# a wire's shapes, for comparisons
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lappend shapes [list via [$via getName] [[$item cget -point] getX] [[$item cget -point] getY]]
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return [lsort $shapes]
}

# a routed net held as special wiring, so that the router keeps it exactly
proc hold_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        set block [$net getBlock]
        set tech [[$block getDataBase] getTech]
        foreach shape [wire_shapes $wire] {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape - name x y
                set via [$tech findVia $name]
                if {$via eq "NULL"} {
                    set via [$block findVia $name]
                }
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                lassign $shape layer x1 y1 x2 y2
                odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
}

# a held net's special shapes, layer or via first
proc special_shapes {net} {
    set shapes {}
    foreach special [$net getSWires] {
        foreach box [$special getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lappend shapes [list [[$via getTopLayer] getName] [$via getName]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName]]
            }
        }
    }
    return $shapes
}

# net names from a file, one a line
proc read_names {file} {
    set channel [open $file]
    set names [lsearch -all -inline -not [split [read $channel] \n] {}]
    close $channel
    return $names
}
