source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# router markers
set channel [open $reports/6_eco_drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
if {$markers} {
    error "eco: the patch routing left $markers markers (6_eco_drc.rpt)"
}

# patch wiring into the patched database
read_db $results/6_eco_netlist.odb
set block [ord::get_db_block]
set channel [open $reports/6_eco_nets.txt]
set patch [split [string trim [read $channel]] \n]
close $channel
set channel [open $reports/6_eco_release.txt]
set release [split [string trim [read $channel]] \n]
close $channel
foreach name $release {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
set routed [concat $patch $release]
set wiring [def_wiring $results/6_eco_routed.def $routed]
foreach name $routed {
    wire_from_paths [$block findNet $name] [dict get $wiring $name]
}
puts "eco: wiring of [llength $patch] patch nets and [llength $release] released nets spliced"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    TAPCELL_ASAP7_75t_L} $results/6_final.v
