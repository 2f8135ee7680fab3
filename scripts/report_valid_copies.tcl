set build $::env(FLOW_BUILD)
set ::env(CORNERS) SS
source flow/corners.tcl

read_db $build/6_final.odb
read_spef $build/6_final_SS.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# every fe_valid port register, its place, its worst path and the clock-gate enables behind it
set copies {}
foreach cell [get_cells u_input.valid_copy*valid_port*] {
    lappend copies [get_full_name $cell]
}
set copies [lsort -dictionary $copies]
if {[llength $copies] != 10} {
    puts "ERROR [llength $copies] fe_valid copies found, expected 10"
    exit 1
}
puts [format "%-42s %8s %8s %7s %10s %7s %10s" copy "x um" "y um" paths "worst ps" gates "gate ps"]
set worst_copy ""
set worst_slack 1e9
set worst_gate_slack 1e9
set worst_gate_copy ""
foreach copy $copies {
    set box [[sta::sta_to_db_inst [get_cells $copy]] getBBox]
    set paths [find_timing_paths -from [get_cells $copy] -path_delay max -group_path_count 2000 \
        -endpoint_path_count 1]
    set gates 0
    set gate_slack 1e9
    set slack 1e9
    foreach path $paths {
        set path_slack [get_property $path slack]
        set slack [expr {min($slack, $path_slack)}]
        if {[string match */ENA [get_full_name [get_property $path endpoint]]]} {
            incr gates
            set gate_slack [expr {min($gate_slack, $path_slack)}]
        }
    }
    if {![llength $paths] || !$gates} {
        puts "ERROR $copy has [llength $paths] timed paths and $gates clock-gate enables"
        exit 1
    }
    puts [format "%-42s %8.2f %8.2f %7d %10.1f %7d %10.1f" $copy [expr {[$box xMin] / 1000.0}] \
        [expr {[$box yMin] / 1000.0}] [llength $paths] $slack $gates $gate_slack]
    if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_copy $copy
    }
    if {$gate_slack < $worst_gate_slack} {
        set worst_gate_slack $gate_slack
        set worst_gate_copy $copy
    }
}

puts "\nworst path from an fe_valid copy at SS"
report_checks -from [get_cells $worst_copy] -path_delay max -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
puts "worst clock-gate enable path from an fe_valid copy at SS"
report_checks -from [get_cells $worst_gate_copy] -to [get_pins -hierarchical */ENA] -path_delay max \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1
