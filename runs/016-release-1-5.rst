Runs 31 to 38: release 1.5, the eight-class derivative
======================================================

Release 1.5 adds ``pewter_vd_c8``: release 1.3's function at
``NUM_CLASSES`` 8, at 850 MHz, on an outline sized from its own synthesis.
``make DERIVATIVE=c8`` builds the patched copy in ``build/id_c8`` (top-level
default and bench cases at eight classes, layout revision ``0x15``) and
lays it out in ``build/flow_c8``; ``flow/derivative_c8.mk`` holds its
settings. Runs 31 to 38 were made in the project checkout on one machine
(15 cores, 48 GB). The release run in one fresh clone of the release
commit, with all four products side by side, has not been made yet.

Run 31: three routers at once
-----------------------------

The base, the grade and the derivative were started side by side, each at
four threads. With all three in detailed routing the machine ran out of
memory and the kernel killed the base's router::

    Out of memory: Killed process 16440 (openroad.bin) total-vm:17950088kB, anon-rss:17248200kB

Each router held 16 to 18 GB (the grade's timing ECO peaked at 19.2 GB).
The routing stages (``5_route``, the timing ECO and the patch's routing
rounds) now run under ``flow/route_slot.sh``, which lets ``ROUTE_SLOTS``
of them (default 2) run at once and queues the rest. It changes no result,
so it is not part of any stage's input hash.

Run 32: the grade again, with the hold margin per path class unset
------------------------------------------------------------------

The grade was rebuilt from an empty build folder with the timing ECO that
takes a hold margin per path class, the option unset. The ECO added 1,292
cells, resized 144 and routed 2,926 nets again, as in run 27, and the
extracted hold at FF is again +33.3 ps on SRAM input pins and +11.7 ps
elsewhere in both modes. The stage itself ended in an error after it had
written its database, with ``extra characters after close-quote``. The
same lines parse in ``tclsh`` and in ``openroad``, and the script had been
edited (the early-branch step made optional, which changes nothing when
``TIMING_ECO_EARLY_PS`` is set) while the stage ran, which is the likely
cause. The database was kept and the stage's stamp renewed by hand, so this
build checks the change but is not a release build. ``signoff run
signoff/pewter_vd_1g.toml`` on it: SIGNOFF PASS, 30 passed, the record
equal to run 27's (setup +37.6 ps, hold +11.7 ps, 45.34 mW).

Run 33: the derivative's size, outline and placement
----------------------------------------------------

Synthesis at eight classes (71 s) gives 63,165 cells against the 63,300 of
the estimate, 4,471 flip-flops and 133 clock gates. The floorplan sizes the
core from it exactly as for the macro: 169.29 by 112.86 um, die 175.77 by
117.18 um (20,596.7 um2), 52.92% utilization. The plan written from these
figures (specification, section "Eight-class derivative") was reviewed
before placement, and its findings C8-1 to C8-12 are in the design review.

Placement (225 s) kept the macro's order of units, stretched over the larger
core (``runs/reports/c8/units_placed.txt``): the filter bank's products lie
in a band under the north edge beside the coefficient copies, and the
outputs ``z``, the final errors, the radix-4 metrics and the final ACS run
diagonally to the traceback columns at the south-east. Nothing was moved.
Worst setup at SS by path class, with placement estimates and ideal clocks,
then routed and extracted after the timing ECO (run 34):

=========================================  ========  ========
path class                                 placed    routed
=========================================  ========  ========
delay line to NP-filter estimates          +75.6 ps  +45.5 ps
preliminary ACS to ACS                     +211.8    +189.8
preliminary ACS to best-state decision     +135.7    +105.6
NP estimates and history to products       +146.0    +90.4
NP products to filter outputs ``z``        +249.0    +213.9
filter outputs ``z`` to final errors       +172.6    +111.4
final errors to radix-4 metrics            +243.9    +202.9
radix-4 metrics to final ACS               +355.9    +337.8
coefficient copies to products             +231.4    +157.0
register file to coefficient copies        +191.8    +127.8
final ACS                                  +310.1    +282.5
traceback SRAM inputs                      +553.5    +405.3
traceback SRAM outputs                     +606.9    +642.4
``fe_valid`` copies to clock-gate enables  +497.1    +332.5
all paths                                  +75.6     +45.5
=========================================  ========  ========

Every class closed with the 850 MHz macro's repair margins and no SLVT cell
on any class's worst path. The broadcast of ``z`` to the final errors,
named by the customer as the first risk, kept 111 ps. The delay line to
the noise estimates stays the worst class, as on the macro: its launching
flip-flops sit behind one more delay buffer of the tree than the estimates
and are clocked 45 ps later (41.7 ps of ``clk`` skew at SS after the tree). The
tree stage added 674 hold buffers and 11 scan-hop buffers, and stitched
seven ``clk`` chains of 587 or 588 flip-flops and one ``aclk`` chain of 361.

Run 34: route, timing ECO and sign-off of the derivative
--------------------------------------------------------

The routing stage (3,163 s) repaired setup to 23.9 ps on the global-route
estimate (0.5 ps before) with 39 hold buffers, and detailed routing ended
with no violation. Extracted, setup at SS was +46.7 ps, but hold at FF with
the sign-off constraints missed on one endpoint::

    func FF hold, SRAM input pins (252 pins): worst slack 28.2 ps ... margin 20 ps, pass
    func FF hold, all other endpoints (13493 pins): worst slack -8.4 ps at u_regs.reset_sample$_DFF_P_/SI; margin 5 ps, MISS

That is the head of the ``aclk`` scan chain, fed from ``scan_in[7]``. The
global-route estimate had left every endpoint above the flow's 10 ps
margin, so the miss appeared only on the extracted parasitics. The derivative therefore takes the timing ECO, with the
hold margin per path class from the start (``flow/derivative_c8.mk``):
26.4 ps on SRAM input pins and 11.4 ps elsewhere, the targets plus the
6.4 ps that the grade's reroute moved hold, and setup kept at 40 ps. No
clock gate needed a balance buffer (port-register skew 22.5 ps), so the
early-branch step is left unset.

=======================  ======================  ======================
figure                   routed (before ECO)     after ECO
=======================  ======================  ======================
hold buffers added       --                      42 (83 nets routed
                                                 again)
FF hold, SRAM inputs     +28.2 ps                +25.5 ps
FF hold, elsewhere       -8.4 ps                 +9.4 ps
setup at SS              +46.7 ps (flow SDC)     +45.5 ps (sign-off)
=======================  ======================  ======================

The ECO stage took 2,714 s, since the router routes the whole design again
after ``pin_access``. The layout holds 755 hold buffers (input port 230,
SRAM pin 83, scan hop 118, scan and logic 8, functional 316), against
2,028 in the grade with one margin of 20 ps.

``make DERIVATIVE=c8 signoff_layout`` built the views, the whole-die DRC
and the reports and ran the sign-off command with ``--record``: every check
passed but ``rebuilt``, since no views were committed yet. With the views
in ``views/c8/`` (commit b96426e) ``signoff run signoff/pewter_vd_c8.toml``
gave SIGNOFF PASS, 30 passed, lock compared, record equal, goals 10 of 10
(``runs/reports/c8/signoff_summary.txt``).

========================  ==========================================
figure                    run 34
========================  ==========================================
cells                     63,159 synthesized, 62,878 placed
cell area                 8,136.1 um2
utilization               52.92% at the floorplan, 54.09% routed
setup at SS               +45.5 ps (``func``), target +30
FF hold                   +25.5 ps SRAM inputs, +9.4 ps elsewhere
insertion, mean at SS     ``clk`` 226.9 ps, ``aclk`` 248.9 ps
latest with derate        279.4 ps (limit 350)
port-register skew        22.5 ps (limit 30)
power at SS, workload     42.61 mW (macros 20.56, leakage 1.46)
IR drop                   0.78% ``VDD`` (4.94 mV), 0.69% ``VSS``
SLVT                      2 cells (0.003%)
wire                      319,082 um, 197.9 um of it on M7
whole-die DRC             63,743 markers in 16 rules, all among
                          release 1.1's 17 stock rules
========================  ==========================================

Power by group at SS (mW): clock 4.115, sequential 5.285, combinational
12.653, macros 20.562, leakage 1.456 (inside the groups), against 3.504,
4.498, 10.861, 20.570 and 1.353 for the macro in run 10. The plan's
estimate was 43 mW.

The own checks all passed: ``check_x_reset_id``, ``check_floorplan`` on the
placed and routed layout (port registers within 5.58 um), utilization,
``check_slvt``, ``check_clock_tree``, ``check_scan`` (8 chains),
``check_views``, ``check_pins``, ``stall_run_id`` (RTL and routed netlist
bit-exact, 14 and 33 ``ID`` reads checked) and ``check_hold`` in both
modes. ``check_pins`` compares the derivative's abstract with the macro's:
every signal pin on the same edge and layer and in the same order along
its edge. It was seen to fail on a copy of ``views/base/pewter_vd.lef``
with ``fe_valid`` and ``fe_sample1[0]`` swapped::

    FAIL pin edges, layers and order: 1 difference: west pin 34 is fe_valid in reference, fe_sample1[0]

Runs 35 to 38
-------------

Run 35 ran ``signoff run signoff/pewter_vd_c8.toml --only
lock,design,bench`` on the copy at eight classes (0b82059): 16 of 16 bench
items, throughput 1.7007 Gb/s, early latency 8, every ``ID`` read
``0x5644_0815``.

Run 36 is CI (``.ci/run``) on a clean clone of b96426e with an empty HOME:
exit 0 in 552 s, the three parts side by side (850 MHz products 552 s,
grade 396 s, derivative 408 s). The lock was not judged in that clone.

Run 37 rebuilt the base in the project checkout with the flow of b96426e
(the route under a slot): ``make check_base`` PASS, 287,245 cells and every
layer equal to release 1.1. Its picture, the grade's and the derivative's
were drawn by ``make figures`` at one scale (0.18 um a pixel) on a
256-colour palette, 237 to 333 KB each.

Run 38 repeated the remaining products in the project checkout at 7e0d838,
with the lock beside it. ``signoff run signoff/pewter_vd_c8.toml
--release``: SIGNOFF PASS, 30 passed, nothing open. ``make LAYOUT=eco
signoff_layout`` on run 37's base (the patch's routing rounds under the
slot): SIGNOFF PASS, 31 passed, the eight ID faults caught, the record
rewritten unchanged, and every own check passed. The grade's own checks on
run 32's layout passed as well (``check_footprint`` among them).

Open
----

- The release run (``make -j 4 signoff`` in a fresh clone of the release
  commit with the lock beside it, the four products side by side) has not
  been made.
- The timing ECO's ``pin_access`` makes the router route the whole design
  again (2,714 s for 83 nets in the derivative).
- The grade keeps its released layout with 2,028 hold buffers (1,137 on
  scan hops); its hold margin per path class is not used in this release.
- The derivative has no ``[[fault]]`` entries; the ID faults run in the
  850 MHz ECO's configuration.
