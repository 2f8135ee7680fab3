Port-register count in the floorplan check
==========================================

The specification (Clock gating) registers ``fe_valid`` in ten copies, each
a port register placed by its pin, so that no buffer tree stands between the
pin and the clock-gate enables. Counted from the RTL, every product has 149
port registers: 79 on inputs (``fe_valid`` ten times, and bits 1:0 of
``s_axi_awaddr`` and ``s_axi_araddr`` unread) and 70 on outputs
(``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` constant).

The floorplan check in CI named 149 in its message but missed only below
140 port registers. A synthesis that folds the ten ``valid_copy`` registers
into one, as happens wherever the keep attributes do not hold, leaves 140,
and the one register left still stands by its pin, so the check passed. The
exact count of ten copies was held only by ``make report_valid_copies`` on
the final database, outside CI. The check now misses on any count other than
149 and gives the number of ``fe_valid`` registers with it.

Run 39
------

Run 39 is ``make ci`` in the project checkout on the files of 9fd9325:
exit 0 in 547 s (850 MHz products 547 s, grade 359 s, derivative 387 s).
Each product's placed database gave::

    ok   149 port registers within 10.0 um of their pins

The fault was then made on the base's placed database
(``build/flow/3_place.odb``) with these OpenROAD database commands, which
move the loads of copies 1 to 9 to copy 0's output and remove the nine
registers and their scan tie cells::

    read_db build/flow/3_place.odb
    set block [ord::get_db_block]
    set copies {}
    foreach inst [$block getInsts] {
        if {[string match u_input.valid_copy*valid_port* [$inst getName]]
            && [string match SDF* [[$inst getMaster] getName]]} {
            lappend copies $inst
        }
    }
    set copies [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $copies]
    set keep_net [[[lindex $copies 0] findITerm QN] getNet]
    foreach copy [lrange $copies 1 end] {
        set net [[$copy findITerm QN] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] ne $copy} {
                $iterm disconnect
                $iterm connect $keep_net
            }
        }
        set tie_net [[$copy findITerm SI] getNet]
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }
    write_db 3_place_folded.odb

With ``CHECK_DB`` set to that database, the check at 4f912e7 passed and the
changed check missed::

    at 4f912e7   ok   140 port registers within 10.0 um of their pins
                 check_floorplan: clean
    now          MISS 140 port registers found, expected 149 (1 on fe_valid, expected 10)
                 check_floorplan: 1 misses

Only the placed databases were checked. ``check_floorplan_final`` runs the
same script on routed databases at sign-off, and no layout was rebuilt for
this change.

Run 40
------

Run 40 is CI (``.ci/run``) on a clean clone of e655320 with an empty HOME:
exit 0 in 528 s (850 MHz products 528 s, grade 363 s, derivative 389 s),
149 port registers in each placed database. The lock was not judged in
that clone.
