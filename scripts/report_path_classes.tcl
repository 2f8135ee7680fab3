# worst setup slack at SS by path class, func constraints
# DATABASE is a placed or routed database; with SPEF its extracted parasitics are read, else placement estimates
set ::env(CORNERS) SS
source flow/corners.tcl
read_db $::env(DATABASE)
set routed [info exists ::env(SPEF)]
if {$routed} {
    read_spef $::env(SPEF)
}
set block [ord::get_db_block]
set ::clock_tree_built [expr {[llength [$block findInst clkbuf_0_clk]] && [$block findInst clkbuf_0_clk] ne "NULL"}]
read_sdc constraints/func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
if {!$routed} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# classes
proc registers {pattern} {
    get_cells -quiet $pattern
}
set traceback_macros [get_cells -quiet u_traceback*u_macro]
set macro_inputs [get_pins -quiet -of_objects $traceback_macros -filter "direction == input"]
set gate_enables [get_pins -quiet *u_icg/ENA]
set classes [list \
    "delay line to NP-filter estimates" [list -from [registers u_delay_line.*] -to [registers u_np_filter.estimate_group*]] \
    "preliminary ACS to ACS" [list -from [registers u_prelim.acs*] -to [registers u_prelim.acs*]] \
    "preliminary ACS to best-state decision" [list -from [registers u_prelim.acs*] -to [registers u_prelim.pd_decision*]] \
    "NP estimates and history to products" [list -from [registers "u_np_filter.estimate_group* u_np_filter.history_group*"] \
        -to [registers u_np_filter.product_group*]] \
    "NP products to filter outputs z" [list -from [registers u_np_filter.product_group*] -to [registers u_np_filter.z_group*]] \
    "filter outputs z to final errors" [list -from [registers u_np_filter.z_group*] \
        -to [registers u_branch_metric.error_group*]] \
    "final errors to radix-4 metrics" [list -from [registers u_branch_metric.error_group*] \
        -to [registers u_branch_metric.metric_group*]] \
    "radix-4 metrics to final ACS" [list -from [registers u_branch_metric.metric_group*] -to [registers u_acs.*]] \
    "coefficient copies to products" [list -from [registers u_core_config.*] -to [registers u_np_filter.*]] \
    "register file to coefficient copies" [list -from [registers u_regs.*] -to [registers u_core_config.*]] \
    "final ACS" [list -from [registers u_acs.*] -to [registers u_acs.*]] \
    "traceback SRAM inputs" [list -to $macro_inputs] \
    "traceback SRAM outputs" [list -from $traceback_macros] \
    "fe_valid copies to clock-gate enables" [list -from [registers u_input.valid_copy*] -to $gate_enables] \
    "all paths" [list]]

# cells on a path and how many of them are SLVT
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
    }
    set slvt [llength [lsearch -all [dict values $cells] *_SL]]
    return [list [dict size $cells] $slvt]
}

puts [format "%-40s %9s %9s %9s  %s" class endpoints "worst ps" "SLVT" "worst path"]
foreach {name arguments} $classes {
    set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -sort_by_slack]
    if {![llength $paths]} {
        puts [format "%-40s %9s %9s %9s  no path found" $name - - -]
        continue
    }
    set worst [lindex $paths 0]
    set failing 0
    foreach path $paths {
        if {[get_property $path slack] < 0} {
            incr failing
        }
    }
    lassign [path_cells $worst] cell_count slvt_count
    puts [format "%-40s %9d %9.1f %4d of %2d  %s -> %s (%d failing)" $name [llength $paths] \
        [get_property $worst slack] $slvt_count $cell_count [get_full_name [get_property $worst startpoint]] \
        [get_full_name [get_property $worst endpoint]] $failing]
}
