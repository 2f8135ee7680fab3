Run 5: power grid rework and a passing sign-off
===============================================

Run 4 failed sign-off on two misses, both in the power grid.

DRC. Where a 0.12 um M5 strap met a 1.6 um M8 strap, pdngen stacked about 20
rows of V5, V6 and V7, which left M6 pads 1.536 um tall against the 0.64 um
of M6.W.2 (71 markers). The V7 array had one row more than the V6 array and
spread over the whole strap, so its end cuts stood beyond the M7 pad
(V7.M7.EN.1, 12 markers). A whole-floorplan run of the deck also showed M8
slivers of 0.4 um joining the core M5 stubs between the stacked SRAMs
(M8.S.6 and M8.S.8), which sign-off's sampled windows had not reached.

IR drop. The east traceback banks had no M9 strap above them; the nearest
VDD strap was at x = 140 um, so each bank's current ran 13 to 19 um along M8
and entered through two M8 crossings.

Fix, in ``flow/floorplan.tcl`` only: the M5-to-M8 connections stop at eight
rows (M6 pads 0.60 um, V6 and V7 arrays alike), M8 and M9 straps go from a
21.6 to a 10.8 um pitch at the same 1.6 um width, the M9 offset puts a
supply pair over the east column, and the SRAM grid's halo in y fills the
gap between stacked macros. The estimates before the full run used the
platform deck on 24 windows around crossings and ``analyze_power_grid`` with
sign-off's layer resistances, which reproduced run 4's 2.41% exactly.

=========================  ===============  ===============
figure                     run 4            run 5
=========================  ===============  ===============
M6.W.2 markers             71               0
V7.M7.EN.1 markers         12               0
IR drop, worst rail        2.41% (VDD)      0.72%
setup WNS at SS (func)     +43.2 ps         +40.5 ps
hold WNS at FF (func)      +7.7 ps          +7.7 ps
router markers             0                0
wire length                269,280 um       269,317 um
detailed routing           2,489 s          3,090 s
=========================  ===============  ===============

The whole sign-off run (``signoff run signoff/pewter_vd.toml -j 8 --record``
at commit 01d76cf) gave SIGNOFF PASS: 28 checks passed, and frozen, antenna
(ASAP7 has no antenna rules), rebuilt, levels, faults and record were not
applicable. Its figures are in ``runs/signoff.csv`` and its summary in
``reports/signoff_summary.txt``. The deck runs on a sample of windows; a
whole-die run of the full deck was not made.

FF hold is thin, at +7.7 ps on an AXI write-data input (``s_axi_wdata[11]``,
minimum input delay 0).
