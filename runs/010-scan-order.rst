Run 9: scan order from the clock tree, SRAM clocks and hold margins
===================================================================

Run 9 judged the changes of release 1.1 at the clock-tree stage and, where
that stage could not tell, at global route, at 4 OpenROAD threads. Changes 1
to 3 were judged on run 7's scan-stitched placement (``3_scan.odb``, commit
53e851c), changes 4 and 5 on the release placement. It also found what
differed between runs 6 and 7 (see the correction in the run 7 record).

Why release 1.0 needed 1,628 hold buffers
-----------------------------------------

``scripts/hold_buffers.tcl`` follows every buffer that hold repair inserted
to the pins its chain ends on and back to what drives it. On run 7:

==================  ===============  ===========
class               tree stage       final
==================  ===============  ===========
input port          169              177
SRAM pin            167              167
scan hop            711              766
scan and logic      115              119
functional          396              399
all                 1,558            1,628
==================  ===============  ===========

Classes are taken in that order: a chain behind an input port or its port
buffer is an input-port chain, then one that ends on an SRAM input pin, then
one that ends only on SI pins, then one on SI and other pins.

Scan hops. The chains were stitched as a snake over vertical strips before
the tree existed, so neighbours in a chain often hang on different leaves,
and a hop whose capturing flip-flop is clocked later than its launching one
loses that skew (up to 35 ps at FF) from its hold slack. A scan flip-flop's
clock-to-output at FF is about 29 ps and its SI hold time about -3 ps, so a
hop between flip-flops of one leaf clears the 8 ps uncertainty and the flow's
10 ps repair margin by about 12 ps without a buffer.

SRAM pins. The SRAM's hold time is 50 ps. Each SRAM was clocked by its own
buffer from the input net of the nearest leaf, and the long wire to it made
the SRAM later than the flip-flops that write it: at FF in run 7 the worst
path left a flip-flop clocked at 115.8 ps and met an SRAM clock at 143.2 ps.
The SRAM paths have setup slack to spare: at SS the worst path out of an SRAM
has 556.0 ps and the worst into one 586.9 ps (run 7).

The changes
-----------

1. ``flow/scan_order.tcl``, called from the clock-tree stage before timing
   repair, takes the chains apart and stitches them again from the tree.
   The flip-flops of one leaf buffer or clock gate form a group. Groups are
   ordered west to east by their centres and cut into seven ``clk`` chains
   of equal length (one group split at each cut) and one ``aclk`` chain.
   Within a chain the groups follow in falling order of mean clock arrival
   at FF, so that a hop between groups runs from a later clock to an
   earlier one; among the groups within 4 ps of the latest left, the one
   that starts nearest the last flip-flop is taken, and a group is walked
   from flip-flop to nearest flip-flop. Only SI connections and the
   scan-out buffers change; the flip-flops and the tree stay where they are.
2. The SRAMs are clocked from a branch of their own: a buffer on the net
   below the first buffer at the ``clk`` port drives the six SRAM buffers,
   so their path skips the root's delay buffers and the tree's levels that
   the flip-flops' path goes through.
3. The constraints that repair reads (``constraints/flow.sdc``) give the
   SRAMs' clock pins 24 ps of hold uncertainty instead of 8, so that repair
   leaves every SRAM input at least 26 ps over the sign-off requirement at
   the tree stage, for a 20 ps margin after routing. The sign-off
   constraints are unchanged.

An earlier form of change 2, which moved each SRAM buffer's input up the
tree onto the trunk nets, was stopped at the tree stage: the long wires on
the trunk moved the port-register leaves 16 to 29 ps off the mean before
their resizing (10 to 15 ps in run 7), which would have eaten into the 30 ps
port window.

Results at the tree stage
-------------------------

==================================  ===============  ===============
figure                              run 7 flow       run 9
==================================  ===============  ===============
hold buffers, tree stage            1,558            679
  scan hop                          711              76
  scan and logic                    115              13
  SRAM pin                          167              84
  input port                        169              167
  functional                        396              339
worst setup at SS, flow             +12.7 ps         +13.9 ps
worst hold at FF, flow              +8.5 ps          +8.7 ps
clk mean at SS / FF                 240.7 / 141.8    240.5 / 141.7
port registers from the mean, SS    -2.0 to +7.9     -1.8 to +7.2
SRAM clocks at SS                   229.1 to 257.9   168.7 to 186.5
SRAM clocks at FF                   132.4 to 158.2   109.0 to 126.1
flop-to-flop scan wire              9,437 um         13,271 um
==================================  ===============  ===============

The tree-stage figures come from each stage's own estimate of the wires;
hold at FF there includes the SRAM pins' larger uncertainty. Each chain
crosses between groups 25 to 69 times (one less than its groups), and the
worst crossing loses 5.2 ps of hold to skew at FF, inside the window of
4 ps plus the spread within a group. The scan wire grows by 3,834 um, 1.1%
of the global route's 356,837 um.

Carried on through global routing, run 9 added 59 hold buffers there (run 7:
70), for 738 in all, and repair at global route ended at -1.3 ps setup at SS
on the global-route estimate (run 7: +6.4 ps).

On the release placement
------------------------

The fixed tool environment (below) gave a new placement, and the first clean
build on it (commit 05f1d1f) was followed to global route and stopped there
for two findings, each judged again from its scan-stitched database.

Setup. The worst setup path at the tree stage started at
``u_loop_error.stage8_group[3].u_reg.q[20]``, the last flip-flop of its group,
whose QN now also drove a scan wire of 15.7 um to the next group. Change 4: a
hop longer than 10 um from a flip-flop whose paths have under 150 ps of setup
slack at SS at the tree stage is driven through a ``BUFx2`` beside the
flip-flop (``scan_hop_buffer_*``), so the scan wire leaves the functional
net. Eleven hops were buffered. Setup at the tree stage went from +10.6 ps to
+58.6 ps, and at global route before repair from -15.5 ps to +32.7 ps. The
route stage now repairs setup to 15 ps over the constraint on the
global-route estimate, 10 ps more than before, since the extracted slack has
come out 30 to 40 ps above that estimate.

Hold at global route. Repair there added 224 hold buffers (165 functional,
37 input port, 19 scan hop, 3 scan and logic), against 59 in run 9's first
placement. The global-route estimate took one trunk net of the ``clk`` tree,
from ``clkbuf_2_1__f_clk_regs`` at (44.3, 79.7) um to four leaves west of the
delay-line SRAM column, round the top of the column: a path of about 130 um,
137 ps of slew at the input of ``clkbuf_leaf_12_clk_regs`` at FF, and the
port registers under it 38.8 ps late against the mean, where the placement
estimate had them within 10 ps. Routed and extracted, the same tree had them
within 7.3 ps at SS and 5.3 ps at FF, so the buffers answered an estimate,
not the layout. Change 5: a leaf whose parent lies across a macro from it (on
both L-shaped paths) gets a parent of its own at the same level, a copy of
its old parent driven from that parent's input net and placed beside the
nearest buffer that reaches it without crossing a macro and lies at most
20 um further away (``clkbuf_detour_*``). Here the four west leaves moved to
a buffer beside ``clkbuf_2_0__f_clk_regs``, which sits at the gap between the
two delay-line SRAMs. Three east leaves whose parent lies across a traceback
SRAM found no such buffer and stayed. At global route the estimate then had
the port registers within 8.2 ps of the mean at FF (clk skew 33.8 ps, was
55.3 ps), and the worst hold path there met with 2.7 ps over the SRAM pins'
larger uncertainty, before repair. A first form that moved the leaves onto
``clkbuf_2_0__f_clk_regs`` itself loaded it with eleven leaves and put its
port registers up to 24.1 ps off the mean after resizing; it was stopped.

=====================================  ===============  ===============  ===============
release placement, tree stage          changes 1 to 3   with 4           with 4 and 5
=====================================  ===============  ===============  ===============
hold buffers, tree stage               594              594              588
worst setup at SS, flow                +10.6 ps         +58.6 ps         +42.6 ps
hold buffers added at global route     218              224              92 (run 10)
routed and extracted, setup SS         not run          +60.7 ps         +54.7 ps (run 10)
routed and extracted, hold FF          not run          +6.3 ps          +8.1 ps (run 10)
=====================================  ===============  ===============  ===============

Hold at FF in this table is the flow's, with the SRAM pins' 24 ps
uncertainty.

Repeatability
-------------

The clock-tree stage of the committed flow (commit 9b5be2a) ran twice on
run 7's ``3_scan.odb``: from the shell it gave run 7's database byte for
byte, and with a reduced environment run 6's. The two differ in one cell's
orientation, chosen by the mirroring step at the end of the stage. A
mirroring test on one database flipped 15,468 to 15,471 cells as only the
environment's variables or the working folder changed, and the same count
each time for the same ones. Since commit 05f1d1f the flow's tools run with
a fixed environment (``env -i`` with a fixed ``PATH``, ``HOME`` and
``LANG``), so the caller's shell no longer takes part; a checkout in another
folder still can. With that environment the placement differs from run 7's
from global placement on, so the release build starts from a new placement.
