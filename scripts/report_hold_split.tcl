# worst hold slack on SRAM input pins and on every other endpoint, one mode and corner a session, on the
# extracted parasitics and the sign-off constraints of the mode
# With HOLD_CHECK=1 it fails below the specification's margins at FF: 20 ps on SRAM input pins, 5 ps elsewhere.
# Usage: HOLD_DB=<database> HOLD_SPEF=<spef> HOLD_MODE=func|shift CORNERS=FF [HOLD_CHECK=1]
#        openroad -no_init -exit scripts/report_hold_split.tcl
source [file join [file dirname [info script]] .. flow corners.tcl]
set mode $::env(HOLD_MODE)
set corner $::env(CORNERS)
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
# port delays count from the mean register arrival of the built tree
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set srams [get_cells -hierarchical *u_macro]
if {[llength $srams] != 6} {
    error "report_hold_split: [llength $srams] SRAMs found, 6 expected"
}
set sram_pins [get_pins -of_objects $srams -filter "direction == input && name != clk"]
# the worst slack of each endpoint, its hold check at the pin; an unconstrained pin has none
proc worst_hold {pins} {
    set worst ""
    set worst_pin ""
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

set sram_names {}
foreach pin $sram_pins {
    dict set sram_names [get_full_name $pin] 1
}
set other_pins {}
foreach pin [concat [sta::all_registers -data_pins] [lmap port [get_ports -filter "direction == output"] {sta::get_port_pin $port}]] {
    if {![dict exists $sram_names [get_full_name $pin]]} {
        lappend other_pins $pin
    }
}
set missed 0
foreach {what pins margin} [list "SRAM input pins" $sram_pins 20.0 "all other endpoints" $other_pins 5.0] {
    lassign [worst_hold $pins] slack pin
    if {$slack eq ""} {
        error "report_hold_split: no constrained hold check on $what"
    }
    set verdict [expr {$slack >= $margin ? "pass" : "MISS"}]
    if {$verdict eq "MISS"} {
        incr missed
    }
    puts [format "%s %s hold, %s (%d pins): worst slack %.1f ps at %s; margin %.0f ps, %s" $mode $corner $what \
        [llength $pins] $slack $pin $margin $verdict]
}
if {[info exists ::env(HOLD_CHECK)] && $::env(HOLD_CHECK) eq "1"} {
    if {$missed} {
        puts "check_hold: FAIL, $missed margin(s) missed in $mode at $corner"
        exit 1
    }
    puts "check_hold: PASS, $mode at $corner"
}
