set platform $::env(PLATFORM_DIR)
set corner $::env(CHECK_CORNER)
set design $::env(CHECK_DB)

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
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    puts "note: $design is not routed, parasitics estimated from placement"
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# insertion delay at registers and macro clock pins, late arrival with the sdc derates
foreach clock {clk aclk} {
    set pins [all_registers -clock $clock -clock_pins -edge_triggered]
    set count 0
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            puts "ERROR no clock arrival at [get_full_name $pin]"
            exit 1
        }
        incr count
        if {$arrival > $worst} {
            set worst $arrival
            set worst_pin [get_full_name $pin]
        }
    }
    if {$count == 0} {
        puts "ERROR no registers on $clock"
        exit 1
    }
    puts [format "INSERTION %s %s %.1f %d %s" $corner $clock $worst $count $worst_pin]
}
