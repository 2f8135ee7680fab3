source [file join [file dirname [info script]] platform.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/2_floorplan.odb
apply_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# macros
# each SRAM fixed in R0 or MY inside the core, on a site and every 8 rows, clear of the other halos
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set macro_grid_x [$site getWidth]
set macro_grid_y [expr {8 * [$site getHeight]}]
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y [expr {round(1.08 * $dbu)}]
set macro_faults {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_faults "$name is in [$inst getOrient]"
    }
    if {([$box xMin] - [$core xMin]) % $macro_grid_x || ([$box yMin] - [$core yMin]) % $macro_grid_y} {
        lappend macro_faults "$name at ([expr {[$box xMin] / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) is off the grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name reaches outside the core"
    }
    foreach {other x0 y0 x1 y1} $macros {
        if {[$box xMin] < $x1 + $halo_x && [$box xMax] > $x0 - $halo_x
            && [$box yMin] < $y1 + $halo_y && [$box yMax] > $y0 - $halo_y} {
            lappend macro_faults "$name overlaps $other or its halo"
        }
    }
    lappend macros $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $macros] != 6 * 5} {
    lappend macro_faults "[expr {[llength $macros] / 5}] macros, expected 6"
}
if {[llength $macro_faults]} {
    error "place: macros misplaced:\n  [join $macro_faults "\n  "]"
}

# supply pins
proc check_supply_pins {block} {
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "place: [llength $open] supply pins not on VDD or VSS: [lrange $open 0 9]"
    }
}
check_supply_pins $block

# constraints
# a name that matches nothing only warns in STA, so any STA warning while reading stops the stage
tee -variable sdc_log {read_sdc constraints/flow.sdc}
set sdc_warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if {[llength $sdc_warnings]} {
    error "place: constraints/flow.sdc does not read cleanly:\n  [join $sdc_warnings "\n  "]"
}
if {![check_setup -verbose]} {
    error "place: check_setup found unconstrained endpoints, unclocked registers or missing port delays"
}

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# port registers
# The timing-driven placer pulls a port register towards its loads, up to 170 um from its pin for the
# fe_valid copies. Each one is put on the free site nearest its pin and held there through global placement.
source [file join [file dirname [info script]] .. scripts port_registers.tcl]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set blocked {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set margin_x [expr {[[$inst getMaster] isBlock] ? $halo_x : 0}]
    set margin_y [expr {[[$inst getMaster] isBlock] ? $halo_y : 0}]
    foreach row $rows {
        set row_box [$row getBBox]
        if {[$box yMin] - $margin_y < [$row_box yMax] && [$box yMax] + $margin_y > [$row_box yMin]} {
            dict lappend blocked [$row_box yMin] [list [expr {[$box xMin] - $margin_x}] [expr {[$box xMax] + $margin_x}]]
        }
    }
}

proc free_spot {row x width blocked} {
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $blocked [$row_box yMin]] ? [dict get $blocked [$row_box yMin]] : {}}]
    set origin [$row_box xMin]
    set first [expr {$origin + $site * max(0, round(double($x - $width / 2 - $origin) / $site))}]
    for {set step 0} {$step < 4000} {incr step} {
        foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
            if {$candidate < $origin || $candidate + $width > [$row_box xMax]} {
                continue
            }
            set clear 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    return {}
}

set targets {}
foreach pair [port_register_pairs $block] {
    lassign $pair bterm inst
    dict lappend targets [$inst getName] [pin_centre $bterm]
}
set port_register_count 0
dict for {name pins} $targets {
    set inst [$block findInst $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set px 0.0
    set py 0.0
    foreach pin $pins {
        set px [expr {$px + [lindex $pin 0] / double([llength $pins])}]
        set py [expr {$py + [lindex $pin 1] / double([llength $pins])}]
    }
    set best {}
    foreach row $rows {
        set row_box [$row getBBox]
        set cy [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
        if {abs($cy - $py) > 15 * $dbu} {
            continue
        }
        set x [free_spot $row $px $width $blocked]
        if {$x eq {}} {
            continue
        }
        set cost [expr {abs($x + $width / 2.0 - $px) + abs($cy - $py)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $x $row]
        }
    }
    if {$best eq {}} {
        error "place: no free site near the pin of $name"
    }
    lassign $best cost x row
    $inst setOrient [$row getOrient]
    $inst setLocation $x [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    dict lappend blocked [[$row getBBox] yMin] [list $x [expr {$x + $width}]]
    incr port_register_count
}
puts "port registers placed by their pins: $port_register_count"

# global placement
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1

# the port registers may move again in legalization, after resizing
foreach name [dict keys $targets] {
    [$block findInst $name] setPlacementStatus PLACED
}

# spare cells
# a group of gates every 25 um or so, inputs on a tie cell of its own, placed before legalization
set spare_masters {NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
    AO21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L}
set db [ord::get_db]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - 3 * $dbu}] [expr {[$box yMin] - 3 * $dbu}] \
            [expr {[$box xMax] + 3 * $dbu}] [expr {[$box yMax] + 3 * $dbu}]]
    }
}
set columns 7
set rows 5
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
        set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
        set blocked 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set blocked 1
            }
        }
        if {$blocked} {
            continue
        }
        set group spare_${column}_$row
        set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] ${group}_tie]
        set tie_net [odb::dbNet_create $block ${group}_low]
        [$tie findITerm L] connect $tie_net
        $tie setLocation [expr {int($x)}] [expr {int($y)}]
        $tie setPlacementStatus PLACED
        set offset 0
        foreach name $spare_masters {
            set master [$db findMaster $name]
            set spare [odb::dbInst_create $block $master ${group}_[string tolower [lindex [split $name _] 0]]]
            foreach iterm [$spare getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                    $iterm connect $tie_net
                }
            }
            set offset [expr {$offset + [$master getWidth] + 2 * 54}]
            $spare setLocation [expr {int($x) + $offset}] [expr {int($y)}]
            $spare setPlacementStatus PLACED
            incr spare_count
        }
    }
}
global_connect
set_dont_touch [get_cells spare_*]
puts "spare cells: $spare_count"

# repair
# A speed grade repairs to a setup margin (PLACE_SETUP_MARGIN, ps), for the slack that the tree and routing take.
estimate_parasitics -placement
repair_design
set setup_margin [expr {[info exists ::env(PLACE_SETUP_MARGIN)] ? [list -setup_margin $::env(PLACE_SETUP_MARGIN)] : {}}]
repair_timing -setup -repair_tns 100 {*}$setup_margin

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies
# the grid check counts unplaced cells as open, so it waits for legal placement
global_connect
check_supply_pins $block
foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message]} {
        error "place: $supply grid is not connected ($message)"
    }
}
write_db $results/3_place.odb

# functional timing at the slow corner
# the flow leaves scan_en free, and func.sdc holds it at 0
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $reports/3_place_timing.txt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_design_area
report_design_area >> $report

# worst paths by unit
# register names keep their unit instance, so each endpoint within 100 ps of failing is charged to its start and end units
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return [lindex [split $name /] 0]
}
set summary {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 100] {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $summary $key]} {
        dict set summary $key [list 0 $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    dict set summary $key [lreplace [dict get $summary $key] 0 0 [expr {[lindex [dict get $summary $key] 0] + 1}]]
}
set paths [open $reports/3_place_paths.txt w]
puts $paths [format "%-40s %9s %9s  %s" "start unit -> end unit" endpoints "worst ps" "worst path"]
set summary [lsort -stride 2 -index {1 1} -real $summary]
dict for {key value} $summary {
    lassign $value count slack start end
    puts $paths [format "%-40s %9d %9.1f  %s -> %s" $key $count $slack $start $end]
}
close $paths
puts [exec cat $reports/3_place_paths.txt]

# vt mix
set total 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT cells: %d of %d (%.1f %%)" $slvt $total [expr {100.0 * $slvt / $total}]]

# pictures
set no_nets {{Nets/*} false}
save_image -width 1600 -display_option $no_nets $reports/3_place_layout.png
save_image -width 1600 -display_option $no_nets -display_option {{Heat Maps/Placement Density} true} \
    $reports/3_place_density.png

# congestion from a global route that is not kept
global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
save_image -width 1600 -display_option $no_nets -display_option {{Heat Maps/Routing Congestion} true} \
    $reports/3_place_congestion.png
