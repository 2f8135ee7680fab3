source [file join [file dirname [info script]] platform.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

read_verilog $results/1_synth.v
link_design $::env(TOP)
apply_dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# synthesis buffers go, repair_design buffers again after placement
remove_buffers

# scan flip-flops
# DFFHQN and SDFH share CLK, D and QN, so each flop is rebuilt in place with SE on scan_en and SI tied low
# until the chains are stitched
set scan_enable [$block findNet scan_en]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set scan_tie [odb::dbNet_create $block scan_tie]
[$tie findITerm L] connect $scan_tie
set scan_count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect $scan_tie
    incr scan_count
}
puts "scan flip-flops: $scan_count"

repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# core size
# utilization counts the cells entering placement, taps included, and the macros, over the core
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.27
set margin_x [expr {60 * $site_width}]
set margin_y [expr {8 * $row_height}]
set utilization 0.53
set aspect 1.5

# taps depend on the core, so the core is sized twice, the second time with the first pass's taps
# A speed grade keeps the 850 MHz macro's outline (FLOORPLAN_DIE, width and height in um) instead.
set tap_area 0.0
foreach pass {estimate final} {
    if {[info exists ::env(FLOORPLAN_DIE)]} {
        lassign $::env(FLOORPLAN_DIE) die_width die_height
        set core_width [expr {$die_width - 2 * $margin_x}]
        set core_height [expr {$die_height - 2 * $margin_y}]
    } else {
        set core_area [expr {($cell_area + $tap_area + $macro_area) / $utilization}]
        set core_height [expr {2 * $row_height * round(sqrt($core_area / $aspect) / (2 * $row_height))}]
        set core_width [expr {$site_width * round($aspect * $core_height / $site_width)}]
        set die_width [expr {$core_width + 2 * $margin_x}]
        set die_height [expr {$core_height + 2 * $margin_y}]
    }
    initialize_floorplan -site asap7sc7p5t \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    source $platform/openRoad/make_tracks.tcl
    set core [$block getCoreArea]
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_y [expr {double([$core yMin]) / $dbu}]

    # macros
    # x on the site grid, y every 8 rows so that the SRAM pins land on M4 tracks
    set macro_width 8.36
    set macro_height 42.0
    set stack_gap [expr {16 * $row_height}]
    set halo_x 2.0
    set halo_y 1.08
    set stack_y [expr {$core_y + 8 * $row_height * round(($core_height - 2 * $macro_height - $stack_gap) / 2 / (8 * $row_height))}]
    set upper_y [expr {$stack_y + 8 * $row_height * ceil(($macro_height + $stack_gap) / (8 * $row_height))}]
    set west_strip 20.0
    set channel 14.0
    set delay_x [expr {$core_x + $site_width * round($west_strip / $site_width)}]
    set east_x [expr {$core_x + $core_width - $site_width * ceil($macro_width / $site_width)}]
    set facing_x [expr {$east_x - $site_width * ceil(($channel + $macro_width) / $site_width)}]
    set delay_line {}
    set traceback {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        $inst setPlacementStatus NONE
        if {[string match *delay_line* [$inst getName]]} {
            lappend delay_line [$inst getName]
        } elseif {[string match *traceback* [$inst getName]]} {
            lappend traceback [$inst getName]
        }
    }
    set delay_line [lsort -dictionary $delay_line]
    set traceback [lsort -dictionary $traceback]
    if {[llength $delay_line] != 2 || [llength $traceback] != 4} {
        error "expected 2 delay-line and 4 traceback SRAMs, found [llength $delay_line] and [llength $traceback]"
    }

    # delay line east of the west strip, pins facing the filter bank
    place_macro -macro_name [lindex $delay_line 0] -location [list $delay_x $stack_y] -orientation MY -exact
    place_macro -macro_name [lindex $delay_line 1] -location [list $delay_x $upper_y] -orientation MY -exact

    # traceback banks in two columns facing each other across the traceback logic
    place_macro -macro_name [lindex $traceback 0] -location [list $facing_x $stack_y] -orientation MY -exact
    place_macro -macro_name [lindex $traceback 1] -location [list $facing_x $upper_y] -orientation MY -exact
    place_macro -macro_name [lindex $traceback 2] -location [list $east_x $stack_y] -orientation R0 -exact
    place_macro -macro_name [lindex $traceback 3] -location [list $east_x $upper_y] -orientation R0 -exact

    # rows cut around the macros, then taps
    cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
    tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP}} {
            set master [$inst getMaster]
            set tap_area [expr {$tap_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            if {$pass eq "estimate"} {
                odb::dbInst_destroy $inst
            }
        }
    }
}

# pins
# pins are spread evenly between two points of an edge, on the tracks of their layer, and run along their layer's direction
proc place_edge_pins {edge layer names from to} {
    global die_width die_height
    set pitch 0.048
    set offset 0.012
    set size [expr {$edge in {west east} ? {0.192 0.024} : {0.024 0.192}}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set along [expr {$offset + $pitch * round(($from + $index * $step - $offset) / $pitch)}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# west, front end
set west_pins [concat [bus le_baseline 8] [bus le_gain 8] [bus le_timing 8] le_valid \
    [bus fe_sample0 8] fe_valid [bus fe_sample1 8] [bus pd_decision 2] pd_valid]
place_edge_pins west M4 $west_pins [expr {$middle_y - 30}] [expr {$middle_y + 30}]

# east, final decisions in the gap between the two banks of the outer traceback column
place_edge_pins east M4 [list {fd_data[0]} {fd_data[1]} fd_valid] [expr {$middle_y - 1}] [expr {$middle_y + 1}]

# north, AXI4-Lite with aclk in the middle, write channels west of it and read channels east
set write_pins [concat [bus s_axi_awaddr 8] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready aresetn]
set read_pins [concat s_axi_arvalid s_axi_arready [bus s_axi_araddr 8] s_axi_rvalid s_axi_rready \
    [bus s_axi_rresp 2] [bus s_axi_rdata 32]]
place_edge_pins north M5 aclk $middle_x $middle_x
place_edge_pins north M5 $write_pins [expr {$middle_x - 70}] [expr {$middle_x - 2}]
place_edge_pins north M5 $read_pins [expr {$middle_x + 2}] [expr {$middle_x + 70}]

# south, core clock in the middle, reset and scan inputs west of it, scan outputs east
place_edge_pins south M5 clk $middle_x $middle_x
place_edge_pins south M5 [concat rst_n scan_en [bus scan_in 8]] [expr {$middle_x - 14}] [expr {$middle_x - 2}]
place_edge_pins south M5 [bus scan_out 8] [expr {$middle_x + 2}] [expr {$middle_x + 12}]

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0

# this offset puts a supply pair over the east traceback column, whose banks drew the worst drop
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 9.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# V6 and V7 want 78 nm between cuts and V8 114 nm, closer than pdngen packs its arrays.
# the M5 to M8 stacks stop at eight rows, since their M6 pads must stay under 0.64 um tall (M6.W.2)
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# the SRAMs get M5 straps across their M4 supply pins
# the grid halo fills the gap between stacked SRAMs, else pdngen joins the core M5 stubs there with M8 slivers (M8.S.8)
set sram_halo_y [expr {($upper_y - $stack_y - $macro_height) / 2}]
define_pdn_grid -name sram -macro -cells fakeram7_256x32 -halo [list $halo_x $sram_halo_y $halo_x $sram_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
pdngen

# report
set placed_area [expr {$cell_area + $tap_area + $macro_area}]
set report [open $reports/2_floorplan.txt w]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    $die_width $die_height $core_width $core_height $core_x $core_y]
puts $report [format "cells %.1f um2, taps %.1f um2, macros %.1f um2" $cell_area $tap_area $macro_area]
puts $report [format "utilization %.2f %%" [expr {100 * $placed_area / ($core_width * $core_height)}]]
puts $report "scan flip-flops $scan_count"
close $report
puts [exec cat $reports/2_floorplan.txt]

write_db $results/2_floorplan.odb
