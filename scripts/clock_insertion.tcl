set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set design $::env(CHECK_DB)
set spef $::env(CHECK_SPEF)

# libraries at this corner
# the SRAM has a typical view only, so the same file serves every corner
foreach vt {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_${corner}_nldm_2*] {
        read_liberty $library
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $design
read_sdc constraints/func.sdc

# clocks are propagated first, since parasitics are not estimated on an ideal clock net
set_propagated_clock [all_clocks]

# parasitics
# before routing the clock wires are estimated as M5, since the tree is routed on M4 to M7
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # extract_parasitics fills the database only, so the timer sees no wire until the SPEF is read back.
    # ASAP7 has one set of rules, so the first corner extracts and the others read its SPEF.
    if {![file exists $spef]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        write_spef $spef
    }
    read_spef $spef
} else {
    puts "note: $design is not routed, parasitics estimated from placement"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# every clock driver annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
foreach name [split $unannotated \n] {
    set name [string trim $name]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            set pin [sta::get_port_pin $port]
        }
    }
    if {$pin ne "" && [sta::is_clock $pin]} {
        puts "ERROR clock driver $name has no parasitics"
        exit 1
    }
}

# insertion delay at registers and macro clock pins
# latest is the late arrival with the sdc derates; the mean and range are midway between early and late over
# the flip-flops alone, which is how the port budgets count
foreach clock {clk aclk} {
    if {[llength [all_registers -fall_clock $clock -clock_pins]]} {
        puts "ERROR falling-edge registers on $clock, which this check does not measure"
        exit 1
    }
    set pins [all_registers -rise_clock $clock -clock_pins]

    # a tree exists
    set sinks [dict create]
    foreach pin $pins {
        dict set sinks [get_full_name $pin] 1
    }
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $sinks $name]} {
            puts "ERROR no clock tree on $clock, $name hangs on the port net"
            exit 1
        }
    }

    set count 0
    set latest 0.0
    set latest_pin ""
    set flops 0
    set sum 0.0
    set lowest 1e9
    set highest 0.0
    foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        foreach arrival [list $late $early] {
            if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
                puts "ERROR no clock arrival at [get_full_name $pin]"
                exit 1
            }
        }
        incr count
        if {$late > $latest} {
            set latest $late
            set latest_pin [get_full_name $pin]
        }
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
            continue
        }
        set middle [expr {($late + $early) / 2.0}]
        incr flops
        set sum [expr {$sum + $middle}]
        set lowest [expr {min($lowest, $middle)}]
        set highest [expr {max($highest, $middle)}]
    }
    if {$flops == 0} {
        puts "ERROR no registers on $clock"
        exit 1
    }
    puts [format "INSERTION %s %s %.1f %d %s %.1f %.1f %.1f" $corner $clock $latest $count $latest_pin \
        [expr {$sum / $flops}] $lowest $highest]
}
