set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "build/flow/2_floorplan.odb"}]
set final [expr {[info exists ::env(CHECK_FINAL_DB)] ? $::env(CHECK_FINAL_DB) : "build/flow/6_final.odb"}]
set failures 0

# fillers are left out, taps and macros counted
proc utilization {file} {
    set database [odb::dbDatabase_create]
    odb::read_db $database $file
    set block [[$database getChip] getBlock]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE_SPACER"} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    set core [$block getCoreArea]
    set die [$block getDieArea]
    return [list [expr {100.0 * $area / ([$core dx] * double([$core dy]))}] [expr {double([$die dx]) / [$die dy]}]]
}

# floorplan
if {![file exists $floorplan]} {
    puts "FIGURE floorplan_utilization_percent unmeasured"
    puts "check_utilization: FAIL, $floorplan not found"
    exit 1
}
lassign [utilization $floorplan] start aspect
puts [format "FIGURE floorplan_utilization_percent %.2f" $start]
puts [format "FIGURE die_aspect_ratio %.3f" $aspect]
if {abs($start - 53.0) > 1.0} {
    puts "floorplan utilization is not within 1 point of 53 %"
    incr failures
}
if {abs($aspect - 1.5) > 0.015} {
    puts "die aspect ratio is not within 1 % of 1.5"
    incr failures
}

# final
if {[file exists $final]} {
    puts [format "FIGURE final_utilization_percent %.2f" [lindex [utilization $final] 0]]
} else {
    puts "FIGURE final_utilization_percent unmeasured"
    puts "$final not found"
    incr failures
}

if {$failures} {
    puts "check_utilization: FAIL"
    exit 1
}
puts "check_utilization: pass"
