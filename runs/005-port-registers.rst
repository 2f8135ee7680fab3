Run 6: port registers at their pins
===================================

The specification places every port register next to its pin, but run 5 had
75 of its 149 port registers more than 10 um from their pins. The floorplan
check, which only looked at pin sides and layers, did not see it::

    MISS u_traceback.fd_data\[0\]$_SDFFE_PP0P_ is 34.66 um from its pin fd_data[0]
    MISS u_input.sample1\[1\]$_DFF_P_ is 13.04 um from its pin fe_sample1[1]
    MISS 73 more port registers beyond 10.0 um
         largest port-register distance, west  169.72 um (u_input.valid_copy\[8\].valid_port$_DFF_P_ for fe_valid)
         largest port-register distance, north  64.84 um (u_regs.s_axi_rdata\[30\]$_SDFFE_PP0P_ for s_axi_rdata[30])

Cause. Nothing held the port registers. The timing-driven global placer
weights a register's nets by their pins, so an ``fe_valid`` copy, with one
net to its pin and up to 99 timing paths to gate enables and counters in the
traceback and the ACS, was pulled towards its loads: eight of the ten copies
stood between x = 42 and 142 um. The read-data registers followed the
read-data multiplexer, and the ``fd_`` registers the traceback logic.

Fix, in ``flow/place.tcl``: before global placement every port register
(the flip-flops one register stage from a signal port, found through the
combinational cells by ``scripts/port_registers.tcl``) is put on the free
site nearest its pin, outside the macro halos and clear of the taps, and is
fixed for global placement. It is released afterwards so that resizing and
legalization can still touch it. The specification now gives the bound, 10
um from the pin's centre to the cell's centre, derived from the 30 ps port
window, and ``scripts/check_floorplan.tcl`` fails on a register beyond it and
prints the largest distance per edge. The two AXI ready inputs have no port
register and are exempt, as the interface specifies.

The check was seen to fail on the run 6 placement with one ``fe_valid`` copy
moved 20 um east::

    MISS u_input.valid_copy\[8\].valid_port$_DFF_P_ inside the halo of u_delay_line.u_odd.u_macro
    MISS u_input.valid_copy\[8\].valid_port$_DFF_P_ is 24.19 um from its pin fe_valid
    check_floorplan: 2 misses

Run on a routed database for the first time, the check's routing-layer rule
never ended: it waited for opcode 11 of the wire decoder, which is the rule
code, not the end code (12), and looped on the first net without a rule. It
now compares with ``odb::dbWireDecoder_END_DECODE``. In CI it had only read
placed databases, which have no wires.

Timing repair at global route swapped eight cells to SLVT in run 6, and the
final stage stopped on them::

    [ERROR DPL-0050] No fillers found for SLVTN.

The final stage now lists the SLVT fillers as well. Six SLVT cells remain in
the routed design.

The valid fanout from the copies still closes with room to spare. The worst
path from a copy at SS runs from ``valid_copy[9]`` through the traceback's
period counter (+524.2 ps), and the worst clock-gate enable behind a copy has
+525.0 ps. ``make report_valid_copies`` writes the table and both paths, and
``reports/valid_copy_paths.txt`` keeps them for run 6.

=======================================  ===================  ===================
figure                                   run 5 (01d76cf)      run 6
=======================================  ===================  ===================
port registers beyond 10 um              75 of 149            0 of 149
largest distance, west edge              169.72 um            5.29 um
largest distance, east edge              34.66 um             5.05 um
largest distance, north edge             64.84 um             2.76 um
largest distance, south edge             4.40 um              2.21 um
setup WNS after placement, SS            +92.8 ps             +59.5 ps
setup WNS at global route, repaired      +6.2 ps              +6.4 ps
worst ``fe_valid`` copy path, SS         +630.1 ps            +524.2 ps
worst gate enable behind a copy, SS      +655.0 ps            +525.0 ps
hold buffers (tree and route stages)     1,485 + 46           1,558 + 70
setup WNS at SS, extracted (flow)        +40.5 ps             +44.3 ps
hold WNS at FF, extracted (flow)         +7.7 ps              +5.8 ps
router markers                           0                    0
=======================================  ===================  ===================

The placement and the final figures of run 6 come from ``build/flow`` at
commits 333ce75 (placement to routing) and e8bcfaa (final stage, SLVT
fillers). The loss after placement is in the loop-error unit, whose output
registers now stand at the west pins (+59.5 ps on ``le_timing[6]``). The
extra hold buffers sit mostly on the input ports, whose registers now lie
next to the pins with a short data wire.

The whole sign-off run on run 6 (``signoff run signoff/pewter_vd.toml -j 8``
at commit 9cab8e1, with the run 6 views committed) gave SIGNOFF PASS with 30
checks passed, the outline goal among the goals and the three views equal to
those just built::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6927.3 wire_length_um=2.7319e+05 power_mw=39.487 period_ns=1.176 setup_slack_ns=0.044309 hold_slack_ns=0.005757 ...
    SIGNOFF PASS pewter_vd: 30 passed; not applicable: frozen, antenna, levels, faults

Its worst FF hold path moved from the AXI write data (+7.7 ps in run 5) to a
scan input, ``scan_in[6]`` to the scan input of a traceback register
(+5.8 ps). The worst IR drop rose from 0.72% to 0.87%, on VSS at a
loop-error clock buffer at (27.5, 8.1) um.
