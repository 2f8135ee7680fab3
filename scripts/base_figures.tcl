set design [expr {[info exists ::env(BASE_DB)] ? $::env(BASE_DB) : "build/flow/6_final.odb"}]
set figures $::env(BASE_FIGURES)

if {![file exists $design]} {
    puts "base_figures: FAIL, $design not found"
    exit 1
}
read_db $design
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

# tcllib's sha256 is pure Tcl and takes minutes on lists this long, so the digests come from coreutils
proc digest {lines} {
    lindex [exec sha256sum << [join $lines \n]] 0
}

# lists behind the figures, written only when asked for, to diff two databases line by line
proc keep {name lines} {
    if {[info exists ::env(BASE_LISTS)]} {
        set file [open [file join $::env(BASE_LISTS) $name.txt] w]
        puts $file [join $lines \n]
        close $file
    }
}

if {[info exists ::env(BASE_LISTS)]} {
    file mkdir $::env(BASE_LISTS)
}
set out [open $figures w]
puts $out "design [$block getName]"
puts $out "dbu [$block getDefUnits]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# cells
# A cell goes to bucket crc32(name) mod 64, so a changed cell shows in one bucket and can be found by name.
set masters [dict create]
for {set i 0} {$i < 64} {incr i} {
    set bucket($i) {}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    lappend bucket([expr {[zlib crc32 $name] % 64}]) "$name $master $x $y [$inst getOrient]"
    dict incr masters $master
}
set cells {}
for {set i 0} {$i < 64} {incr i} {
    set bucket($i) [lsort $bucket($i)]
    lappend cells {*}$bucket($i)
}
set cells [lsort $cells]
puts $out "cells [llength $cells] [digest $cells]"
keep cells $cells
for {set i 0} {$i < 64} {incr i} {
    puts $out [format "cells.%02d %d %s" $i [llength $bucket($i)] [digest $bucket($i)]]
}
foreach master [lsort [dict keys $masters]] {
    puts $out "master.$master [dict get $masters $master]"
}

# pins
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins "[$bterm getName] [[$box getTechLayer] getName]\
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
set pins [lsort $pins]
puts $out "pins [llength $pins] [digest $pins]"
keep pins $pins

# wiring
# Segments come from the database's own getShape, so widths, extensions and nondefault rules are as routed.
# Vias and patches are placed at the decoder's current point, vias as their metal and cut boxes.
proc via_shapes {via x y} {
    if {![info exists ::via_boxes($via)]} {
        set ::via_boxes($via) {}
        foreach box [$via getBoxes] {
            lappend ::via_boxes($via) [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    set shapes {}
    foreach {layer x1 y1 x2 y2} $::via_boxes($via) {
        lappend shapes $layer "[expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]"
    }
    return $shapes
}

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend layers [$layer getName]
    }
}
foreach layer $layers {
    set wire($layer) {}
    set special($layer) {}
}

set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    set name [$net getName]
    set net_wire [$net getWire]
    if {$net_wire ne "NULL"} {
        $decoder begin $net_wire
        set started 0
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            switch -- $op \
                $odb::dbWireDecoder_PATH - \
                $odb::dbWireDecoder_JUNCTION - \
                $odb::dbWireDecoder_SHORT - \
                $odb::dbWireDecoder_VWIRE {
                    set started 0
                } \
                $odb::dbWireDecoder_POINT - \
                $odb::dbWireDecoder_POINT_EXT {
                    if {$started} {
                        set shape [$net_wire getShape [$decoder getJunctionId]]
                        lappend wire([[$shape getTechLayer] getName]) \
                            "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                        odb::delete_dbShape $shape
                    }
                    set started 1
                } \
                $odb::dbWireDecoder_VIA - \
                $odb::dbWireDecoder_TECH_VIA {
                    set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                    foreach {layer rect} [via_shapes $via {*}[$decoder getPoint]] {
                        lappend wire($layer) "$name $rect"
                    }
                } \
                $odb::dbWireDecoder_RECT {
                    # the decoder's getRect has no Tcl binding, so the four offsets are read from the wire data
                    set id [$decoder getJunctionId]
                    lassign [$decoder getPoint] x y
                    set x1 [expr {$x + [$net_wire getData $id]}]
                    set y1 [expr {$y + [$net_wire getData [expr {$id + 1}]]}]
                    set x2 [expr {$x + [$net_wire getData [expr {$id + 2}]]}]
                    set y2 [expr {$y + [$net_wire getData [expr {$id + 3}]]}]
                    lappend wire([[$decoder getLayer] getName]) "$name $x1 $y1 $x2 $y2"
                }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                foreach {layer rect} [via_shapes $via {*}[$box getViaXY]] {
                    lappend special($layer) "$name $rect"
                }
            } else {
                lappend special([[$box getTechLayer] getName]) "$name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
            }
        }
    }
}

# M1 to M9 and V1 to V8 always, any other layer only when it holds shapes
foreach kind {wire special} {
    foreach layer $layers {
        set shapes [lsort [set ${kind}($layer)]]
        if {$shapes eq {} && ![regexp {^(M[1-9]|V[1-8])$} $layer]} {
            continue
        }
        puts $out "$kind.$layer [llength $shapes] [digest $shapes]"
        keep $kind.$layer $shapes
    }
}
close $out
puts "base_figures: [llength $cells] cells of $design, figures in $figures"
