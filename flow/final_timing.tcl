source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set corner $::env(CORNERS)
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "6_final"}]

read_db $results/$stage.odb

# parasitics
# extraction runs in a session that writes no database, because it drops the router's patches
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/${stage}_$corner.spef
read_spef $results/${stage}_$corner.spef

set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] clocks.tcl]

set report $reports/${stage}_timing_$corner.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
set channel [open $report a]
foreach side {max min} {
    puts $channel [format "%s %s: worst slack %.1f ps, total negative slack %.1f ps" $corner \
        [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui [sta::worst_slack_scene $corner $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner $side]]]
}
close $channel
clock_report $report "clocks on extracted parasitics"
puts [exec tail -20 $report]
