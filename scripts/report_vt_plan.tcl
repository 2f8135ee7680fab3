# SLVT cells of a routed database and the leakage they add at SS
# The same netlist is timed and its leakage read twice, as built and with every SLVT cell on its LVT twin,
# which has the same footprint and pins.
set ::env(CORNERS) SS
source flow/corners.tcl
read_db $::env(DATABASE)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

proc leakage_mw {} {
    tee -quiet -variable text {report_power -digits 6}
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> watts]} {
        error "report_vt_plan: no total in report_power"
    }
    return [expr {$watts * 1e3}]
}

# SLVT cells by kind of cell
set slvt {}
set kinds {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name] && ![string match FILLER* $name]} {
        lappend slvt $inst
        dict incr kinds [regsub {x[0-9p]+[a-z]*_ASAP7_75t_SL$} $name {}]
    }
}
puts [format "SLVT cells %d" [llength $slvt]]
dict for {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
    puts [format "  %-12s %6d" $kind $count]
}

set built_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set built_leakage [leakage_mw]
foreach inst $slvt {
    set twin [regsub {_SL$} [[$inst getMaster] getName] {_L}]
    $inst swapMaster [$db findMaster $twin]
}
set lvt_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set lvt_leakage [leakage_mw]
puts [format "%-28s %12s %12s" "" "leakage mW" "setup ps"]
puts [format "%-28s %12.3f %12.1f" "as built" $built_leakage $built_slack]
puts [format "%-28s %12.3f %12.1f" "SLVT cells on LVT twins" $lvt_leakage $lvt_slack]
puts [format "leakage added by SLVT %.3f mW, setup gained %.1f ps" [expr {$built_leakage - $lvt_leakage}] \
    [expr {$built_slack - $lvt_slack}]]
