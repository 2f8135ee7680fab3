source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set round $::env(ECO_ROUND)

# the spliced layout with every net regular
read_db $results/6_final.odb
set block [ord::get_db_block]

# routed nets of the patch and their box
set routed {}
foreach name [concat [read_names $reports/6_eco_nets.txt] [read_names $reports/6_eco_release.txt]] {
    dict set routed $name 1
}
set margin [expr {2 * [$block getDbUnitsPerMicron]}]
set xs {}
set ys {}
dict for {name -} $routed {
    foreach shape [wire_shapes [[$block findNet $name] getWire]] {
        if {[lindex $shape 0] eq "via"} {
            lappend xs [lindex $shape 2]
            lappend ys [lindex $shape 3]
        } else {
            lappend xs [lindex $shape 1] [lindex $shape 3]
            lappend ys [lindex $shape 2] [lindex $shape 4]
        }
    }
}
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys]]
set box [list [expr {[lindex $box 0] - $margin}] [expr {[lindex $box 1] - $margin}] \
    [expr {[lindex $box 2] + $margin}] [expr {[lindex $box 3] + $margin}]]

# the router's own rule check over that box
# Routing saw the held nets as special shapes, against which it does not apply every rule (corner spacing).
# Here every net is a routed net again, as sign-off sees it.
$block setMaxRoutingLayer [[ord::get_db_tech] getRoutingLayerCount]
drt::check_drc -box $box -output_file $reports/6_eco_check_$round.rpt -marker_name eco_check

# markers of the patch
# Each marker that touches a routed net of the patch becomes a keep-out for the next routing round, on its
# layer and 40 nm around it, so the router takes another track there.
set channel [open $reports/6_eco_check_$round.rpt]
set text [read $channel]
close $channel
set dbu [$block getDbUnitsPerMicron]
set grow [expr {round(0.040 * $dbu)}]
set keepouts {}
set again {}
set markers 0
foreach {- kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
        {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $text] {
    incr markers
    set ours 0
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        if {[dict exists $routed $name]} {
            set ours 1
        }
    }
    if {$ours} {
        lappend keepouts [list $layer [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
            [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}] $kind]
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            if {[dict exists $routed $name]} {
                dict set again $name 1
            }
        }
    }
}
set channel [open $reports/6_eco_keepouts.txt a]
foreach keepout $keepouts {
    puts $channel $keepout
}
close $channel

# nets for the next round
set channel [open $reports/6_eco_route_[expr {$round + 1}].txt w]
puts -nonewline $channel [join [dict keys $again] \n]
close $channel
puts "eco: check round $round, $markers markers in the patch's box, [llength $keepouts] on the patch,\
    [dict size $again] nets to route again"
