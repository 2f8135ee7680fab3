source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# router markers
# The router saw the keep-outs and the held nets' special shapes; eco_check.tcl judges the spliced layout.
set channel [open $reports/6_eco_drc.rpt]
puts "eco: the router left [regexp -all {violation type:} [read $channel]] markers"
close $channel

# routed wiring into the database
read_db $::env(ECO_SPLICE_DB)
set block [ord::get_db_block]
set routed [read_names $::env(ECO_ROUTE_LIST)]
foreach name $routed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set wiring [def_wiring $results/6_eco_routed.def $routed]
foreach name $routed {
    wire_from_paths [$block findNet $name] [dict get $wiring $name]
}
puts "eco: wiring of [llength $routed] nets spliced"

write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    TAPCELL_ASAP7_75t_L} $results/6_final.v
