Run 7: sign-off from a clean checkout
=====================================

Run 7 is ``make signoff`` in a fresh clone of commit 9cab8e1 with an empty
``build/`` (a new link to an empty folder), an empty ``HOME`` and only
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set.
Thread counts are those of the scripts: OpenROAD at 4 threads, detailed
routing at 8, the DRC deck in 5 windows at a time, and the sign-off command
at ``-j 8``. The make ran synthesis to GDS, the whole-die DRC, the views and
the ``fe_valid`` report.

Placement and the netlist repeated exactly: the final netlist and the
placement section of the DEF are byte-equal to run 6's, and so are the 1,558
and 70 hold buffers of the clock-tree and route stages. Routing did not
repeat. The first global route already differs (441,689 vias against
441,699, 352,820 um against 352,827 um of estimated wire), and detailed
routing, which starts from it, ends with other wires.

Correction (run 9). This record first put the difference down to the
routers. It lies earlier, in the clock-tree stage's database: the
mirroring step at the end of that stage (``optimize_mirroring``) flipped
15,470 cells in run 6 and 15,469 in run 7, from byte-equal inputs at the
same thread count, so the two routes started from placements one cell
orientation apart. A later legalization flipped that cell back, which is
why the final DEFs agree. The step's choice between equal moves follows the
process's memory layout, which the environment's size shifts: the same
stage run again gave run 7's database with the shell's environment and
run 6's with a reduced one, and a two-minute mirroring test on one database
gave 15,468, 15,469, 15,470 or 15,471 flips as only the environment or the
working folder changed, the same count every time for the same ones. Run 6
was built from a shell with fewer variables than run 7's clone. The later
clean build of commit 9b5be2a, from a shell like run 7's, repeated run 7
exactly. Since commit 05f1d1f the flow runs its tools in a fixed
environment; the working folder still takes part.

The Liberty models that the views step wrote therefore differ from the ones
committed from run 6, and the sign-off run would have failed its
``rebuilt`` check. The run was stopped before the sign-off command, the
views of run 7 were committed (commit a263c9a, views only), the clone
was brought to that commit, and ``make signoff`` was run again. Every stage
was up to date by its input hashes and dates, so the second make went
straight to the sign-off run with ``--record`` and the own checks.

A first own-check pass then stopped on the stall run, whose netlist bench
did not build::

    %Error-MODMISSING: .../6_final.v:186150:2: Cannot find file containing module: 'AO21x1_ASAP7_75t_SL'
    stall_run: FAIL, the netlist bench does not build

The script had modelled the LVT cells only, and run 7, like run 6, holds six
SLVT cells and their fillers. It now models both flavours (commit 53e851c),
the clone was brought to that commit, and ``make signoff`` ran once more,
again with every stage up to date. That last make is the result below: the
sign-off run with ``--record`` and every own check, on the build of run 7 at
commit 53e851c.

Results
-------

``signoff run signoff/pewter_vd.toml -j 8 --record`` gave SIGNOFF PASS, 28
checks passed. Not applicable: lock (the clone has no locked copy beside it;
the lock check passes in the project's own checkout), frozen, antenna (ASAP7
has no antenna rules), levels, faults, and record, whose figures were written
to ``runs/signoff.csv``. ``reports/signoff_summary.txt`` keeps its summary.

The figures below are the sign-off command's, by mode and corner. Setup WNS counts the output ports too (at FF an output port,
``pd_decision[0]``, is the worst). TNS is 0 wherever the worst slack is
positive. Slew and capacitance are held to the
Liberty limits and fanout has no limit in Liberty or the SDC, so no fanout
check ran. Hold buffers are those the flow inserted, 1,558 after the clock
tree and 70 after global routing, with ``scan_en`` free so that both modes
were repaired at once.

=====  ======  =========  ===  ========  =========  ================  ==========
mode   corner  setup WNS  TNS  hold WNS  slew over  capacitance over  worst slew
=====  ======  =========  ===  ========  =========  ================  ==========
func   SS      +43.8 ps   0    +21.9 ps  0          0                 275.8 ps
func   TT      +376.1 ps  0    +13.4 ps  0          0                 252.8 ps
func   FF      +471.5 ps  0    +4.3 ps   0          0                 260.8 ps
shift  SS      +6.430 ns  0    +21.9 ps  0          0                 275.8 ps
shift  TT      +6.546 ns  0    +13.4 ps  0          0                 252.8 ps
shift  FF      +6.613 ns  0    +4.3 ps   0          0                 260.8 ps
=====  ======  =========  ===  ========  =========  ================  ==========

The slew limit is 320 ps and the capacitance limit 23.04 fF on every
mode and corner.

Some of the tool's own lines::

    pass setup/func/SS | 0.043838 ns (at least 0), u_loop_error.stage8_group[3].u_reg.q[20]$_SDFF_PP0_/QN to u_loop_error.le_timing[0]$_SDFFE_PP0P_/D
    pass hold/func/FF | 0.004303 ns (at least 0), u_prelim.aligned_group[3].u_reg.q[6]$_SDFF_PP0_/QN to u_delay_line.u_odd.u_macro/wd_in[6]
    pass setup/shift/SS | 6.4296 ns (at least 0), scan_en to u_traceback.g_bank[1].u_sram.u_macro/ce_in
    pass port_skew/shift/SS/clk | 0.025789 ns (at most 0.5), u_loop_error.stage8_group[2].u_reg.q[15]$_SDFF_PP0_/CLK at 0.1922, mean 0.218; 0 of 3510 port registers over
    pass die_area_um2 | 18025 (at most 18025)
    pass drop/VSS | 0.86635 % (at most 2), 5.46 mV at clkbuf_0_u_loop_error.stage8_group[5].u_reg.gated_clk (27.54, 8.1)
    SIGNOFF PASS pewter_vd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The worst FF hold path ends on a delay-line SRAM's write-data pin, so its
4.3 ps rest on the SRAM's typical-only view and are an estimate.

Every own check passed: the four-state reset run, the floorplan and scan
rules on the placed and on the routed database (largest port-register
distance 5.29 um west, 5.05 um east, 2.76 um north, 2.21 um south),
utilization (53.23% at the floorplan, 54.81% routed, aspect 1.500), SLVT
(6 of 54,197 cells), the clock trees (latest arrival 257.4 ps for ``clk``
and 262.8 ps for ``aclk`` at SS, against 350 ps), the scan shift through
all eight chains, the views against the design, and the stall run.
``make drc`` found only the classes that stock blocks break
(``reports/drc_whole_die.txt``).

Against run 5
-------------

=================================  ================  ================  ================
figure                             run 5 (01d76cf)   run 6             run 7 (clean)
=================================  ================  ================  ================
setup WNS, func SS                 +40.5 ps          +44.3 ps          +43.8 ps
setup WNS, func TT                 +370.4 ps         +375.5 ps         +376.1 ps
hold WNS, func SS                  +16.1 ps          +21.1 ps          +21.9 ps
hold WNS, func TT                  +13.6 ps          +12.9 ps          +13.4 ps
hold WNS, FF (both modes)          +7.7 ps           +5.8 ps           +4.3 ps
setup WNS, shift SS                +6.460 ns         +6.431 ns         +6.430 ns
mean insertion, clk and aclk, SS   219.1, 242.8 ps   218.7, 238.3 ps   218.0, 237.9 ps
port-register skew (shift, SS)     26.4 ps           25.6 ps           25.8 ps
clock-pin slew at TT               33.2 ps           34.5 ps           34.5 ps
IR drop, worst rail                0.72%             0.87%             0.87%
power at SS                        39.33 mW          39.49 mW          39.49 mW
cell area                          6,915.1 um2       6,927.3 um2       6,927.3 um2
wire length                        269,317 um        273,195 um        273,186 um
hold buffers                       1,531             1,628             1,628
largest port-register distance     169.72 um         5.29 um           5.29 um
whole-die DRC markers, all stock   55,640            55,553            55,497
=================================  ================  ================  ================

Run 5 differs from runs 6 and 7 by design: its port registers were placed by
the placer, and runs 6 and 7 hold them at their pins (see the run 6 record),
which costs 33 ps after placement, adds 97 hold buffers and 12.2 um2 of
cells, and moves the worst FF hold path off the AXI inputs. Runs 6 and 7
read the same flow files at the same thread counts. Their synthesis,
placement, repair and final netlist are identical; one cell's orientation
after the clock-tree stage and hence their routed wires are not (see the
correction above), and every difference between their columns comes from that:
a few picoseconds of slack, 9 um of wire, 56 DRC markers of the stock
classes, and the Liberty models, which is why run 7's views were committed.

Not run
-------

The lock check compares the limits with the locked copy beside the
project's checkout; in the clone it was not applicable, and it passed in
the project's own checkout on the same commit. No timing-annotated gate
simulation was run: the netlist simulations are zero-delay, and timing rests
on the static analysis.
