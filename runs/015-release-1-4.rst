Runs 22 to 30: release 1.4, the 1 GHz speed grade
=================================================

Release 1.4 adds a second product, ``pewter_vd_1g``: release 1.3's function
(the frozen sources with the ``eco/id`` patches) laid out again to close at
1 GHz in release 1.1's outline and pins, with layout revision ``0x14``
(``ID`` reads ``0x5644_0414``). ``make GRADE=1g`` builds it in
``build/flow_1g``; ``flow/grade_1g.mk`` holds its settings, and the stage
scripts read them from the environment with defaults that leave the base's
commands as they were. Run 22 showed the fixed folder for an ordinary user,
run 23 found the gap by path class and laid the grade out, run 24 is its
timing ECO, run 25 rebuilt and signed off the 850 MHz products in a fresh
clone, run 26 is the grade's first sign-off (one open net), run 27 rebuilt
the grade with the fix on a new machine and signed it off, run 28 rebuilt
the base there, run 29 is the grade's release run and run 30 is CI.

Run 22: the tree stage as an ordinary user
------------------------------------------

``flow/fixed_root.sh`` needed root for its mount namespace. It now keeps
that path where a plain mount namespace is allowed and otherwise opens one
inside an unprivileged user namespace that maps the caller to root, with a
tmpfs over ``/run`` where ``/run/pewter_vd`` is missing. The clock-tree
stage of release 1.1 (run 10's ``3_scan.odb``, clones of 8dd512c with the
new script) ran three times:

=============================================  ===============  ======
start                                          ``4_cts.odb``    time
=============================================  ===============  ======
root                                           ``18d5ff36…``    582 s
ordinary user (uid 1000)                       ``18d5ff36…``    582 s
ordinary user, ``/run/pewter_vd`` missing      ``18d5ff36…``    606 s
run 10 (release 1.1)                           ``18d5ff36…``    476 s
=============================================  ===============  ======

The three reports of the stage (clocks, timing, scan chains) are equal to
run 10's as well. Files written into ``build/`` by the ordinary user's runs
belong to that user. The machine allows unprivileged user namespaces
(``user.max_user_namespaces`` 193,255); where they are refused the script
stops with a message naming both ways.

Run 23: the gap at 1 GHz and the grade's layout
-----------------------------------------------

Release 1.1's layout (run 19's base, 850 MHz synthesis and repair) timed
at a 1,000 ps ``clk`` with the ``func`` constraints at SS
(``scripts/report_path_classes.tcl``) misses by 121 ps, on 350 endpoints
once routed. Each class below is the worst path between the named
registers or pins; SLVT counts the cells of that path on SLVT.

=========================================  ===================  ===================  ============  ===================
path class                                 1.1 placed           1.1 routed           grade placed  grade routed
=========================================  ===================  ===================  ============  ===================
delay line to NP-filter estimates          -61.9 ps (0 of 23)   -121.3 ps (0 of 23)  +53.7 ps      +46.8 ps (2 of 23)
preliminary ACS to ACS                     +10.2 ps (0 of 24)   -6.6 ps (0 of 24)    +63.8 ps      +40.3 ps (0 of 22)
preliminary ACS to best-state decision     -66.8 ps (0 of 25)   -119.9 ps (0 of 25)  +49.0 ps      +59.4 ps (6 of 25)
final ACS                                  +94.7 ps (0 of 19)   +63.3 ps (0 of 19)   +149.2 ps     +103.7 ps (0 of 17)
traceback SRAM inputs                      +378.0 ps            +359.1 ps            +322.2 ps     +244.1 ps
traceback SRAM outputs                     +422.5 ps            +461.3 ps            +416.6 ps     +438.2 ps
``fe_valid`` copies to clock-gate enables  +357.0 ps            +268.8 ps            +505.3 ps     +366.5 ps
all paths                                  -118.6 ps (0 of 25)  -121.3 ps (0 of 23)  +46.7 ps      +29.5 ps (1 of 24)
=========================================  ===================  ===================  ============  ===================

The first three classes are the gap. The delay-line path runs 23 cells from
``u_delay_line.u_out`` to an estimate register; in release 1.1 its first
cells are an ``INVx1`` and an ``OR3x1`` driving 12 loads each at 130 to
148 ps of slew, sized for 1,176 ps. The preliminary detector's compare and
decision path is as long. The loop-error stage's last adder (``le_timing``)
was the worst placed path (-118.6 ps). The final ACS, the SRAM ports and the
``fe_valid`` copies had room at 1 GHz already.

What closed them:

- Synthesis for 1,000 ps (``CLOCK_PERIOD``) gave 53,435 cells, against
  53,426 for 1,176 ps, and 8,537 um2: the netlist barely moves, so the
  classes are closed in placement and later.
- Placement repair to 0 ps of setup margin left -1.3 ps with 9 SLVT cells.
  The tree then took 59 ps of that estimate and routing 30 more (the
  850 MHz flow loses the same). Placement now repairs to a 50 ps margin
  (``PLACE_SETUP_MARGIN``): +46.7 ps placed, 43 cells sized up, 61 buffers
  and 231 cells swapped to SLVT, chosen by the repair's slack order. The
  delay-line and decision paths were closed there by sizing and buffering
  their high-fanout stages, with 2 and 6 SLVT cells on their worst paths
  at the end.
- The tree stage repairs to 30 ps (``CTS_SETUP_MARGIN``): -12.0 ps with
  propagated clocks before repair, +29.1 ps after (25 sized up, 92 buffers,
  132 SLVT swaps), hold +9.7 ps at FF with 725 hold buffers.
- Routing repairs to 20 ps (``ROUTE_SETUP_MARGIN``) on the global-route
  estimate: -0.9 ps before, +13.2 ps after (33 sized up, 60 buffers, 141
  SLVT swaps, 20 hold buffers). No overflow; detailed routing ended with no
  violation.

The floorplan is release 1.1's: the same outline, core, pins and macro
places (the outline is fixed by ``FLOORPLAN_DIE``, and the macro places
follow from the core). No class needed the SRAM columns or the filter bank
moved, so they were not. No useful skew was applied; the tree stage's
steps are the 850 MHz product's, and the insertion delay stays within
the cap (clk 248.5 ps and aclk 250.7 ps mean at SS after the tree stage).

Extracted, the routed grade had +29.5 ps of setup at SS, short of the
grade's +30 ps, and with the sign-off constraints at FF +18.1 ps of hold on
SRAM input pins (20 ps wanted) and -2.5 ps elsewhere, on a scan hop
(``u_regs.u_ftarget0.q[22]`` ``SI``, 5 ps wanted).

Run 24: the timing ECO
----------------------

``flow/timing_eco.tcl`` (``make GRADE=1g final`` with ``TIMING_ECO`` set
in ``flow/grade_1g.mk``) works on the routed database with the parasitics
extracted from it at SS and FF (``5_route_SS.spef`` and
``5_route_FF.spef``). Nets that the repair leaves alone keep their
extracted parasitics, and changed nets are estimated from placement. It
repairs setup by Vt, size and pin swaps (buffering there stopped on
RSZ-0074, since the incremental global route holds no routes yet) and hold
by buffers, legalizes only new and changed cells, removes the wiring of
every net they touch and routes again. Its attempts:

- With setup to 45 ps and hold to 10 ps of margin: 74 cells resized (69 of
  them to SLVT), 14 pin swaps and 28 hold buffers, 326 nets to route again.
  The router stopped after 24 minutes on DRT-1231: ``SE`` of
  ``u_branch_metric.error_group[7].u_error.q[20]`` had no access point.
  No cell within 0.5 um of that flip-flop had changed. Routing the nets of
  that cell and of every cell beside a changed one again stopped on the
  same pin.
- ``pin_access`` before the route finds every cell's access points again.
  The router then routed the whole design again on the same guides
  (14,092 markers after the first pass, as many as the routing stage's
  13,892, and none after the fourth), 2,407 s for the stage. Extracted:
  +40.3 ps of setup at SS, but +3.6 ps of hold at FF on a scan hop
  (``u_delay_line.memory_address[3]`` ``SI``), and the sign-off run of
  that layout failed two goals: hold (+3.6 ps, 5 wanted) and port-register
  skew (35.8 ps, 30 wanted).
- The skew was the whole tree's: in the ``shift`` mode every register is
  a port register, and nine gated branches arrived 22 to 37 ps before the
  ``clk`` mean at SS (seven of the loop-error stage, one of the filter
  history and one of the preliminary detector's aligned samples), while the
  latest registers stood at +23.5 ps. The ECO now puts a ``BUFx4`` after
  each clock gate whose registers all arrive more than 20 ps early
  (``TIMING_ECO_EARLY_PS``), listed in ``5_eco_clock.txt``, before the
  repair sees the clocks. The reroute had moved hold by up to 6.4 ps, so
  hold is repaired to 20 ps of margin (``TIMING_ECO_HOLD_MARGIN``) in the
  flow's constraints: 1,292 cells added (the 9 balance buffers and 1,176
  hold buffers among them), 144 resized, 2,926 nets to route again.

=================================  ==============  ==============  ==============
figure (extracted)                 routed          first ECO       final ECO
=================================  ==============  ==============  ==============
setup at SS, ``func``              +29.5 ps        +40.3 ps        +37.6 ps
FF hold, SRAM input pins           +18.1 ps        +25.0 ps        +33.3 ps
FF hold, other endpoints           -2.5 ps         +3.6 ps         +11.7 ps
port-register skew                 --              35.8 ps         21.9 ps
SLVT cells                         483             550             617
=================================  ==============  ==============  ==============

The final ECO's column is run 27's (the same stage at 73e85bd, with the
clock nets' fix below; run 24's layout of f09f99a had the same counts of
added, resized and rerouted cells). Setup is that of
``make report_classes``; hold that of ``check_hold`` on the sign-off
constraints at FF (the worse of ``func`` and ``shift``); skew the sign-off
command's ``port_skew_ns``. The balance buffers cost the paths that start
at the delayed registers: the worst routed path of run 27 starts at
``u_np_filter.history_group[1]``, whose gate got one (+37.6 ps).

Run 25: the 850 MHz products rebuilt
------------------------------------

In a fresh clone of 2b99b62 (stage scripts with the grade's knobs at their
defaults), ``make final`` took 3,592 s and ``check_base`` passed: the
tree database had sha256 ``18d5ff36…`` and the routed DEF and netlist equal
run 19's. ``make signoff_base`` gave SIGNOFF PASS with every own check
passing, and ``make signoff_eco`` (79 minutes) SIGNOFF PASS with every own
check passing; both records equal release 1.3's. ``signoff run --release``
passed on both configurations. That clone had no lock beside it, so the
lock check was not applicable there.

Run 26: the grade's first sign-off
----------------------------------

``signoff run signoff/pewter_vd_1g.toml --record`` on run 24's layout
(f09f99a): setup +40.7 ps, hold +10.8 ps, 45.34 mW, every goal met, but
SIGNOFF FAIL on routing, LVS and parasitics: one open net,
``clknet_balance_710768``, from the clock gate of
``u_np_filter.history_group[1]`` to its new balance buffer. The ECO had
opened its incremental global route after making that net, so the net had
no guide and the detailed router left it. ``flow/timing_eco.tcl`` now
opens the incremental global route before it adds the balance buffers
(73e85bd). That layout was rebuilt only in run 27.

Run 27: the grade rebuilt and signed off
----------------------------------------

On a new machine, with an empty ``build/``, ``make GRADE=1g final views
report_valid_copies report_hold report_classes report_vt`` at 73e85bd:
synthesis 80 s (53,429 cells), placement 219 s, tree 656 s, routing
2,717 s (no violation), the timing ECO 2,736 s (its route: no violation,
no antenna violation). ``signoff run signoff/pewter_vd_1g.toml -j 8
--record`` (445 s) gave **SIGNOFF PASS**, 29 checks passed, lock compared,
13 of 13 goals met, after two corrections found by its first pass on this
layout: the pending rows of run 26 no longer had anything under them
(the command asks for their removal), and ``views/1g`` still held run 24's
Liberty (34 entries differed, the abstract was equal). Both were mended in
94a1c4f. Figures (``runs/signoff.csv``):

===============================  =================  ==============
figure                           run 27             goal
===============================  =================  ==============
setup at SS, ``func``            +37.6 ps           at least +30
hold, worst of modes and corners +11.7 ps (FF)      at least +5
shift setup at SS                +6.43 ns           --
mean insertion at SS             246.0 ps           at most 350
port-register skew               21.9 ps            within 30
clock slew                       30.0 ps            --
power at SS                      45.34 mW           at most 50
leakage at SS                    1.40 mW            --
IR drop, worst rail              1.47% (9.2 mV)     at most 2%
wire length                      276,069 um         --
cell area                        7,014.4 um2        --
bench throughput at 1 ns         2.0 Gb/s           at least 2.0
early latency, spread            8, 0 cycles        8, 0
===============================  =================  ==============

Own checks of run 27 (``make GRADE=1g`` with each target): the four-state
reset run on the copy, the floorplan and scan rules on the placed and
routed databases (largest port-register distance 5.29 um, west), 53.24%
utilization at the floorplan and 55.34% routed, 617 SLVT cells of 55,232
(1.12%), the insertion delay (latest 274.9 ps with derates, ``aclk`` at
SS), a shift through all eight scan chains of the routed netlist, the
views against the design and the budgets, ``check_footprint`` (outline,
169 pins in the same order, 167 signal and 28 supply shapes alike), the
stall run on the RTL and the routed netlist (bit-exact, 8 valid cycles,
47 ``ID`` reads checked on each) and FF hold (SRAM input pins +33.3 ps,
elsewhere +11.7 ps, both modes): all passed. ``check_floorplan`` and
``check_floorplan_final`` first stopped on the grade: they read
``build/flow`` (the base's databases) unless told otherwise, and the grade's
Makefile did not tell them. Run that way in CI, the grade's
placed check had judged the base's placement. They now get the layout's
own folder (94a1c4f) and passed on the grade's databases.

The whole-die DRC (``make GRADE=1g drc``, 1,275 s, 40 windows) found
55,718 markers in 16 rules, all among release 1.1's 17 stock rules
(``GATE.S.1`` of release 1.1 has none here); ACTIVE.LUP.1 stays not judged
on the whole die, as in release 1.1. ``runs/reports/1g/`` holds the path
classes, the Vt plan, the balance buffers, the hold report, the DRC
summary and the sign-off summary of this run.

The Vt plan (``make report_vt``): 617 SLVT cells, 133 of them buffers and
90 XNOR2; leakage at SS 1.366 mW as built against 1.333 mW with every SLVT
cell on its LVT twin (+0.033 mW), and setup +37.6 ps against -38.6 ps
(+76.2 ps from SLVT).

Run 28: the base rebuilt on the new machine
-------------------------------------------

In a fresh clone of 73e85bd on the same new machine, ``make final
check_base`` took 3,919 s and ``check_base`` passed: the rebuilt base
equals release 1.1 cell by cell and layer by layer. The stage scripts the
base runs are unchanged since run 25 (the commits since touch only the
timing ECO, the grade's settings, views and reports).

Run 29: the grade's release run
-------------------------------

``signoff run signoff/pewter_vd_1g.toml -j 8 --release`` on run 27's
build, at 94a1c4f: **SIGNOFF PASS**, 30 checks passed (the record compared
equal to run 27's), nothing pending, 484 s.

Run 30: CI
----------

``.ci/run`` in a fresh clone of 1b23f17 with an empty ``HOME``: exit 0 in
876 s, the grade's floorplan check on ``build/flow_1g``'s placement.
