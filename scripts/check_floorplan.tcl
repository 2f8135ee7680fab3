set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/3_place.odb"}]
set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set place_script [file join [file dirname [info script]] .. flow place.tcl]

set misses 0
proc miss {message} {
    global misses
    puts "MISS $message"
    incr misses
}
proc pass {message} {
    puts "ok   $message"
}

read_db $placed
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization at the floorplan, cells entering placement and macros over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100 * $area / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
# a speed grade keeps the 850 MHz macro's outline (FLOORPLAN_DIE), and its utilization follows
if {[info exists ::env(FLOORPLAN_DIE)]} {
    lassign $::env(FLOORPLAN_DIE) die_width die_height
    if {[$die dx] != round($die_width * $dbu) || [$die dy] != round($die_height * $dbu)} {
        miss [format "die %.3f x %.3f um, outline %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] \
            $die_width $die_height]
    } else {
        pass [format "die %.3f x %.3f um as the outline, utilization at floorplan %.2f %%" $die_width $die_height \
            $utilization]
    }
} elseif {abs($utilization - 53.0) > 0.5} {
    miss [format "utilization at floorplan %.2f %%, target 53 %%" $utilization]
} else {
    pass [format "utilization at floorplan %.2f %%" $utilization]
}

# outline
foreach {name box} [list die $die core $core] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    if {abs($aspect - 1.5) > 0.015} {
        miss [format "%s aspect %.3f, target 1.5" $name $aspect]
    } else {
        pass [format "%s %.2f x %.2f um, aspect %.3f" $name [expr {[$box dx] / $dbu}] [expr {[$box dy] / $dbu}] $aspect]
    }
}

# macros
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        miss "$name orientation $orient, allowed R0 and MY"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
        miss "$name at ([expr {[$box xMin] / $dbu}], [expr {[$box yMin] / $dbu}]) is off the placement grid"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        miss "$name lies outside the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        miss "$name placement status [$inst getPlacementStatus], expected fixed"
    }
    lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
if {[llength $keepouts] != 6} {
    miss "[llength $keepouts] macros, expected 6"
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
        lassign $keepout name x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {$intruders < 5} {
                miss "[$inst getName] inside the halo of $name"
            }
            incr intruders
        }
    }
}
if {$intruders == 0} {
    pass "[llength $keepouts] macros in R0 or MY, on the grid, halos clear"
} elseif {$intruders > 5} {
    miss "[expr {$intruders - 5}] more cells inside macro halos"
}

# pins
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    switch -glob $name {
        fe_* - pd_* - le_* { set side west; set layer M4 }
        fd_*               { set side east; set layer M4 }
        aclk - aresetn - s_axi_* { set side north; set layer M5 }
        clk - rst_n - scan_* { set side south; set layer M5 }
        default { miss "pin $name has no side"; continue }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        miss "pin $name has [llength $pins] shapes"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set found_layer [[$shape getTechLayer] getName]
    switch $side {
        west  { set on_edge [expr {[$shape xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$shape xMax] == [$die xMax]}] }
        north { set on_edge [expr {[$shape yMax] == [$die yMax]}] }
        south { set on_edge [expr {[$shape yMin] == [$die yMin]}] }
    }
    if {!$on_edge || $found_layer ne $layer} {
        miss "pin $name on $found_layer, not on the $side edge on $layer"
    }
    if {$name in {clk aclk}} {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {abs($centre - $middle_x) > $dbu} {
            miss "clock pin $name [expr {($centre - $middle_x) / $dbu}] um from the middle of the edge"
        }
    }
    incr pin_count
}
pass "$pin_count signal pins checked for side and layer"

# port registers within 10 um of their pins
source [file join [file dirname [info script]] port_registers.tcl]
set port_register_bound 10.0
set largest {west 0.0 east 0.0 north 0.0 south 0.0}
set worst {}
set pairs [port_register_pairs $block]
set far 0
foreach pair $pairs {
    lassign $pair bterm inst
    set edge [pin_edge $bterm $block]
    set distance [expr {[port_register_distance $bterm $inst] / $dbu}]
    if {$distance > [dict get $largest $edge]} {
        dict set largest $edge $distance
        dict set worst $edge "[$inst getName] for [$bterm getName]"
    }
    if {$distance > $port_register_bound} {
        if {$far < 5} {
            miss [format "%s is %.2f um from its pin %s" [$inst getName] $distance [$bterm getName]]
        }
        incr far
    }
}
if {$far > 5} {
    miss "[expr {$far - 5}] more port registers beyond $port_register_bound um"
}
# 79 input port registers (fe_valid in ten copies, s_axi_awaddr and s_axi_araddr bits 1:0 unread) and 70 output
# port registers (s_axi_bresp[0] and s_axi_rresp[0] constant), the same in every product: a register more or less
# is a structure lost or added, such as the fe_valid copies folded into one
set port_register_expected 149
set valid_copies 0
foreach pair $pairs {
    if {[[lindex $pair 0] getName] eq "fe_valid"} {
        incr valid_copies
    }
}
if {[llength $pairs] != $port_register_expected} {
    miss "[llength $pairs] port registers found, expected $port_register_expected ($valid_copies on fe_valid, expected 10)"
}
dict for {edge distance} $largest {
    set where [expr {[dict exists $worst $edge] ? [dict get $worst $edge] : "none"}]
    puts [format "     largest port-register distance, %-5s %6.2f um (%s)" $edge $distance $where]
}
if {!$far} {
    pass "[llength $pairs] port registers within $port_register_bound um of their pins"
}

# routing layers, signals on M1 to M7 and the supply grid on M1, M2, M5, M8 and M9
# metal between the cuts of a stacked via is no strap, so its fill and shapes under 1 um may lie on other layers
set before $misses
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M1 M2 M5 M8 M9}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] ni $supply_layers
                    && [$box getWireShapeType] ne "DRCFILL" && max([$box getDX], [$box getDY]) > $dbu} {
                    miss "supply [$net getName] has a strap on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] ne "M9"} {
                        miss "supply pin [$bterm getName] on [[$box getTechLayer] getName], expected M9"
                    }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $signal_layers} {
                miss "net [$net getName] is routed on [$layer getName]"
                break
            }
        }
    }
}
set settings [open $place_script]
set script [read $settings]
close $settings
foreach kind {signal clock} {
    if {![regexp -- "-$kind M(\\d)-M(\\d)" $script -> bottom top] || $top > 7} {
        miss "the flow does not limit $kind routing to M7"
    }
}
if {$misses == $before} {
    pass "signals on M1 to M7, supply straps on [join $supply_layers {, }], supply pins on M9"
}

# scan
set plain 0
set unconnected 0
set scan_enable [[$block findBTerm scan_en] getNet]
proc driven_by_port {iterm port_net} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        if {$net eq $port_net} {
            return 1
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        incr plain
        continue
    }
    if {[string match SDF* $master]} {
        if {[[$inst findITerm SI] getNet] eq "NULL" || ![driven_by_port [$inst findITerm SE] $scan_enable]} {
            incr unconnected
        }
    }
}
if {$plain} {
    miss "$plain flip-flops or latches without scan"
}
if {$unconnected} {
    miss "$unconnected scan flip-flops without SI, or with SE not on scan_en"
}
if {!$plain && !$unconnected} {
    pass "every flip-flop is a scan flip-flop on scan_en"
}

if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: clean"
