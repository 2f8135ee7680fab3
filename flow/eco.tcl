source [file join [file dirname [info script]] corners.tcl]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
write_def $results/base.def

# base cells
# the patch may only rewire: every cell keeps its master, place and orientation
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ID value
set block_code 0x5644
set revision $::env(LAYOUT_REVISION)
set id_value [expr {($block_code << 16) | (($::env(NUM_CLASSES) & 0xFF) << 8) | ($revision & 0xFF)}]

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$net getName] has no driver"
}

proc expect {iterm pattern} {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match $pattern $master]} {
        error "eco: [[$iterm getInst] getName] is $master, expected $pattern"
    }
}

# registers of the read channel
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_regs\.(s_axi_rdata|s_axi_rresp|read_index)\\\[(\d+)\\\]\$} [$inst getName] -> name bit]} {
        dict set registers $name $bit $inst
    }
}
foreach {name count} {s_axi_rdata 32 read_index 6} {
    if {[dict size [dict get $registers $name]] != $count} {
        error "eco: found [dict size [dict get $registers $name]] $name registers"
    }
}

# read data
# Each register loads (Q | commit) & B & ~reset through an OA211, where B is the read value while a read
# commits and 1 otherwise. ID is ORed into B, which keeps the hold and reset terms of the base.
set gated {}
for {set bit 0} {$bit < 32} {incr bit} {
    set load [driver [[[dict get $registers s_axi_rdata $bit] findITerm D] getNet]]
    expect $load OA211*
    set sink [[$load getInst] findITerm B]
    set value [expr {($id_value >> $bit) & 1}]
    if {$value || $bit < 8} {
        dict set gated $bit [list $sink [$sink getNet] $value]
    }
}

# read response
# SLVERR comes from an OR3 of not-commit, not-live and unmapped; ID clears the unmapped term
set response_load [driver [[[dict get $registers s_axi_rresp 1] findITerm D] getNet]]
expect $response_load OA211*
set response_or [driver [[[$response_load getInst] findITerm B] getNet]]
expect $response_or OR3*
set unmapped_sink [[$response_or getInst] findITerm C]
set unmapped [$unmapped_sink getNet]

# spare gates
# groups of NAND2, NOR2, INV, BUF, AO21 and OAI21 with their inputs on a tie-low cell of their own
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] -> group kind]} {
        regsub {x\d+$} $kind {} kind
        dict set groups $group $kind $inst
    }
}
set free {}
dict for {group gates} $groups {
    dict set free $group [lsearch -all -inline -not [dict keys $gates] tie]
}

proc group_center {group} {
    return [center [dict get $::groups $group tie]]
}

proc take {group kind} {
    set kinds [dict get $::free $group]
    dict set ::free $group [lsearch -all -inline -not -exact $kinds $kind]
    lappend ::used [list $group $kind]
    set inst [dict get $::groups $group $kind]
    $inst setDoNotTouch 0
    return $inst
}

proc tie_low {group} {
    return [[[dict get $::groups $group tie] findITerm L] getNet]
}

# a gate whose inputs stay on the tie-low net drives 1
proc tie_high {group} {
    set net [[ord::get_db_block] findNet ${group}_high]
    if {$net ne "NULL"} {
        return $net
    }
    foreach kind {nand2 nor2 oai21 inv} {
        if {$kind in [dict get $::free $group]} {
            set net [odb::dbNet_create [ord::get_db_block] ${group}_high]
            [[take $group $kind] findITerm Y] connect $net
            return $net
        }
    }
    error "eco: no gate left in $group for a tie-high"
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend ::touched $net
}

proc output {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm Y] connect $net
    return $net
}

# nearest group that has every kind left, counting the distance to each pin the gates join
proc nearest {kinds points} {
    set best {}
    dict for {group left} $::free {
        set fits 1
        foreach kind $kinds {
            if {[llength [lsearch -all -exact $kinds $kind]] > [llength [lsearch -all -exact $left $kind]]} {
                set fits 0
            }
        }
        if {!$fits} {
            continue
        }
        set cost 0
        foreach point $points {
            incr cost [distance [group_center $group] $point]
        }
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $group $cost]
        }
    }
    if {$best eq ""} {
        error "eco: no spare group has $kinds left"
    }
    return [lindex $best 0]
}

proc net_point {net} {
    return [center [[driver $net] getInst]]
}

set used {}
set touched {}

# decode of offset 0xFC
# the index registers' QN outputs are low for a 1, so a NOR2 pair gives the AND of two bits
set index_nets {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend index_nets [[[dict get $registers read_index $bit] findITerm QN] getNet]
}
set pairs {}
foreach {low high} {0 1 2 3 4 5} {
    set a [lindex $index_nets $low]
    set b [lindex $index_nets $high]
    set group [nearest nor2 [list [net_point $a] [net_point $b]]]
    set gate [take $group nor2]
    attach $gate A $a
    attach $gate B $b
    lappend pairs [output $gate id_index_$low$high]
}
set group [nearest ao21 [list [net_point [lindex $pairs 0]] [net_point [lindex $pairs 1]]]]
set gate [take $group ao21]
attach $gate A1 [lindex $pairs 0]
attach $gate A2 [lindex $pairs 1]
set low_four [output $gate id_index_0123]
set group [nearest nand2 [list [net_point $low_four] [net_point [lindex $pairs 2]]]]
set gate [take $group nand2]
attach $gate A $low_four
attach $gate B [lindex $pairs 2]
set decoded [output $gate id_decode_n]

# A NAND2x1 gave 487 ps of slew at SS over the 180 um to the bit gates (limit 320 ps), so a BUFx2 drives them.
set group [nearest buf [list [net_point $decoded]]]
set gate [take $group buf]
attach $gate A $decoded
set read_id_n [output $gate id_read_n]
set group [nearest inv [list [net_point $decoded]]]
set gate [take $group inv]
attach $gate A $decoded
set read_id [output $gate id_read]

# response: unmapped and not ID
set points [list [net_point $unmapped] [net_point $read_id_n] [center [$unmapped_sink getInst]]]
set group [nearest ao21 $points]
set nand_group [nearest {nand2 inv} $points]
if {[distance [group_center $group] [center [$unmapped_sink getInst]]] <= \
        [distance [group_center $nand_group] [center [$unmapped_sink getInst]]]} {
    set gate [take $group ao21]
    attach $gate A1 $unmapped
    attach $gate A2 $read_id_n
    set response_net [output $gate id_unmapped]
} else {
    set gate [take $nand_group nand2]
    attach $gate A $unmapped
    attach $gate B $read_id_n
    set inverted [output $gate id_unmapped_n]
    set gate [take $nand_group inv]
    attach $gate A $inverted
    set response_net [output $gate id_unmapped]
}
lappend touched $unmapped
$unmapped_sink disconnect
$unmapped_sink connect $response_net

# read data bits
# Every revision bit gets a gate of its own with its value on a tie pin, so that a later metal-only release
# changes it by moving that pin between the group's tie-low net and a tie-high. An AO21 takes the value on A2
# (tie-high for 1), an INV and OAI21 pair on A2 inverted (tie-low for 1). Other ones of ID may also use a
# NOR2 and NAND2 pair with no tie.
set patch {}
dict for {bit entry} $gated {
    lassign $entry sink old value
    set points [list [net_point $old] [center [$sink getInst]]]
    set choices {}
    foreach {kinds extra} {ao21 0 {inv oai21} 1 {nor2 nand2} 1} {
        if {$kinds eq "nor2 nand2" && ($bit < 8 || !$value)} {
            continue
        }
        set tie_kinds [expr {($kinds eq "ao21" && $value) || ($kinds eq "inv oai21" && !$value) ? 1 : 0}]
        if {[catch {nearest [concat $kinds [lrepeat $tie_kinds nand2]] $points} group]} {
            continue
        }
        set cost [expr {[distance [group_center $group] [lindex $points 0]] + \
            [distance [group_center $group] [lindex $points 1]] + $extra * 2 * $dbu}]
        lappend choices [list $cost $group $kinds]
    }
    if {![llength $choices]} {
        error "eco: no spare gates left for read data bit $bit"
    }
    lassign [lindex [lsort -integer -index 0 $choices] 0] cost group kinds
    lappend touched $old
    $sink disconnect
    switch $kinds {
        ao21 {
            set gate [take $group ao21]
            attach $gate A1 $read_id
            if {$value} {
                attach $gate A2 [tie_high $group]
            }
            attach $gate B $old
            set net [output $gate id_rdata_$bit]
        }
        {inv oai21} {
            set gate [take $group inv]
            attach $gate A $old
            set inverted [output $gate id_rdata_${bit}_n]
            set gate [take $group oai21]
            attach $gate A1 $read_id_n
            if {!$value} {
                attach $gate A2 [tie_high $group]
            }
            attach $gate B $inverted
            set net [output $gate id_rdata_$bit]
        }
        {nor2 nand2} {
            set gate [take $group nor2]
            attach $gate A $old
            attach $gate B $read_id
            set inverted [output $gate id_rdata_${bit}_n]
            set gate [take $group nand2]
            attach $gate A $inverted
            attach $gate B $inverted
            set net [output $gate id_rdata_$bit]
        }
    }
    $sink connect $net
    lappend patch [list $bit $value $group $kinds]
}

# spares that left their tie-low net
foreach item $used {
    lappend touched [tie_low [lindex $item 0]]
}

# old wiring of the patch
# The nets of the patch lose their wires here and are routed alone in a scratch session (eco_route.tcl), with
# every other net's wiring held. The spares in use leave the dont-touch set only while they are rewired.
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach item $used {
    [dict get $groups {*}$item] setDoNotTouch 1
}

# cells unchanged
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        puts "eco: cell $name added"
        incr changed
    } elseif {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        puts "eco: cell $name changed"
        incr changed
    }
}
if {[llength [$block getInsts]] != [dict size $base_cells]} {
    puts "eco: [expr {[dict size $base_cells] - [llength [$block getInsts]]}] cells removed"
    incr changed
}
if {$changed} {
    error "eco: the patch changed cells"
}

write_db $results/6_eco_netlist.odb
write_def $results/6_eco_netlist.def

# patch report
set report [open $reports/6_eco_patch.txt w]
puts $report [format "ID 0x%08X, revision 0x%02X" $id_value $revision]
puts $report "\ngates used"
foreach item [lsort -index 0 $used] {
    lassign $item group kind
    puts $report [format "  %-12s %-6s %s" $group $kind [[dict get $groups $group $kind] getName]]
}
puts $report "\nread data bits"
foreach item $patch {
    lassign $item bit value group kinds
    puts $report [format "  bit %2d = %d  %-12s %s" $bit $value $group $kinds]
}
puts $report "\nspares left per group"
dict for {group left} $free {
    puts $report [format "  %-12s %d  %s" $group [llength $left] [lsort $left]]
}
close $report
puts [exec cat $reports/6_eco_patch.txt]

# nets of the patch, for the comparison with the base
set channel [open $reports/6_eco_nets.txt w]
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match id_* $name] || [string match spare_*_high $name] || $net in $touched} {
        puts $channel $name
    }
}
close $channel

