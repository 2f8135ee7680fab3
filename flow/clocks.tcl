# clock figures
# latencies in ps per clock and corner, over every register of the clock
proc port_registers {} {
    set registers {}
    set inputs [get_ports -quiet {fe_* rst_n aresetn s_axi_*} -filter "direction == input"]
    foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    set outputs [get_ports -quiet {pd_* le_* fd_* s_axi_*} -filter "direction == output"]
    foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
        dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
    return [dict keys $registers]
}

proc clock_figures {} {
    set figures {}
    set port_registers [port_registers]
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        set times {}
        set port_times {}
        dict for {pin corners} $pins {
            set register [get_full_name [$pin instance]]
            dict for {corner seconds} $corners {
                dict lappend times $corner [expr {$seconds * 1e12}]
                if {$register in $port_registers} {
                    dict lappend port_times $corner [expr {$seconds * 1e12}]
                }
            }
        }
        dict for {corner values} $times {
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set port_values [dict get $port_times $corner]
            dict set figures $clock $corner [dict create registers [llength $values] mean $mean \
                min [tcl::mathfunc::min {*}$values] max [tcl::mathfunc::max {*}$values] \
                ports [llength $port_values] \
                port_early [expr {[tcl::mathfunc::min {*}$port_values] - $mean}] \
                port_late [expr {[tcl::mathfunc::max {*}$port_values] - $mean}]]
        }
    }
    return $figures
}

proc print_clock_figures {figures {channel stdout}} {
    puts $channel [format "%-5s %-7s %9s %9s %9s %9s %9s %6s %11s %11s" clock corner registers \
        "mean ps" "min ps" "max ps" "skew ps" ports "port early" "port late"]
    dict for {clock corners} $figures {
        dict for {corner figure} $corners {
            dict with figure {
                puts $channel [format "%-5s %-7s %9d %9.1f %9.1f %9.1f %9.1f %6d %11.1f %11.1f" $clock $corner \
                    $registers $mean $min $max [expr {$max - $min}] $ports $port_early $port_late]
            }
        }
    }
}

# clock pin slew
proc clock_slew {} {
    set worst 0.0
    set worst_pin ""
    foreach pin [sta::all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    return [list $worst $worst_pin]
}

proc clock_report {file title} {
    set channel [open $file a]
    puts $channel $title
    print_clock_figures [clock_figures] $channel
    puts $channel [format "clock pin slew at most %.1f ps (%s)" {*}[clock_slew]]
    foreach sram [get_cells -hierarchical *u_macro] {
        set pin [get_pins -of_objects $sram -filter "name == clk"]
        set arrivals {}
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            dict for {corner seconds} $corners {
                lappend arrivals [format "%s %.1f ps" $corner [expr {$seconds * 1e12}]]
            }
        }
        puts $channel "[get_full_name $sram] clk [join $arrivals {, }]"
    }
    puts $channel ""
    close $channel
}
