# where each unit's registers and clock gates lie: count, area, centre and the 10th to 90th percentile box, in um
# (the flattened netlist keeps unit names on these cells only)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set units {u_input u_prelim u_loop_error u_delay_line u_core_config u_np_filter.estimate u_np_filter.history
    u_np_filter.product u_np_filter.z u_np_filter u_branch_metric.error u_branch_metric.metric u_branch_metric
    u_acs u_traceback u_regs}
proc unit_of {name} {
    global units
    foreach unit $units {
        if {[string match "${unit}*" $name]} {
            return $unit
        }
    }
    return other
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || (![$master isSequential] && ![string match ICG* [$master getName]])} {
        continue
    }
    set unit [unit_of [$inst getName]]
    lassign [$inst getLocation] x y
    dict lappend xs $unit [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    dict lappend ys $unit [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    dict incr areas $unit [expr {[$master getWidth] * [$master getHeight]}]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
puts [format "%-24s %9s %9s %15s %31s" unit registers "area um2" "centre x, y" "x 10-90%, y 10-90%"]
foreach unit [concat $units other] {
    if {![dict exists $xs $unit]} {
        continue
    }
    set x [dict get $xs $unit]
    set y [dict get $ys $unit]
    set count [llength $x]
    puts [format "%-24s %9d %9.1f %7.1f, %5.1f   %5.1f-%5.1f, %5.1f-%5.1f" $unit $count \
        [expr {[dict get $areas $unit] / $dbu / $dbu}] [expr {[tcl::mathop::+ {*}$x] / $count}] \
        [expr {[tcl::mathop::+ {*}$y] / $count}] [percentile $x 0.1] [percentile $x 0.9] [percentile $y 0.1] \
        [percentile $y 0.9]]
}
