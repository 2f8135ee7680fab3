set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_final.odb"}]
set limit 25.0

proc fail {message} {
    puts "FIGURE slvt_cell_percent unmeasured"
    puts "check_slvt: FAIL, $message"
    exit 1
}

if {![file exists $design]} {
    fail "$design not found"
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    set platform $::env(PLATFORM_DIR)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a asap7sc7p5t_28_R_1x_220121a fakeram7_256x32} {
        read_lef $platform/lef/$lef.lef
    }
    suppress_message ORD 2011
    read_verilog $design
    link_design pewter_vd
}

# standard cells by threshold voltage
# taps, fillers and decaps are physical only and are left out of the count
set counts [dict create L 0 SL 0 R 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}
            || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R)$} [$master getName] -> vt]} {
        fail "cell [$inst getName] is a [$master getName], of no known threshold voltage"
    }
    dict incr counts $vt
}

set total [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
if {$total == 0} {
    fail "no standard cells in $design"
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%s: %d cells, LVT %d, SLVT %d, RVT %d" $design $total \
    [dict get $counts L] [dict get $counts SL] [dict get $counts R]]
puts [format "FIGURE slvt_cell_percent %.2f" $share]
if {$share > $limit} {
    puts "check_slvt: FAIL, SLVT share above $limit %"
    exit 1
}
puts "check_slvt: pass"
