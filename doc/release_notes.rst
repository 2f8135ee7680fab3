Pewter-VD release notes
=======================

Pewter-VD is the cascaded two-stage Viterbi detector of a hard-disk read
channel, a flat ASAP7 hard macro. Releases 1.0 to 1.3 are the 850 MHz macro,
and release 1.4 adds a 1 GHz speed grade of the same function. Each release
is described below with what changed, its figures with the runs and commits
that made them, and what stayed open. The run records in ``runs/`` give each
run in full.

Release 1.5
-----------

Release 1.5 adds the eight-class derivative ``pewter_vd_c8``: release
1.3's function at ``NUM_CLASSES`` 8 and 850 MHz, built from the same
sources by the parameter (``make DERIVATIVE=c8``), on an outline of 175.77
by 117.18 um sized from its own synthesis (63,165 cells against an
estimate of 63,300, 52.92% at the floorplan). ``ID`` reads
``0x5644_0815``. Its plan was written into the specification before
placement and reviewed (findings C8-1 to C8-12 in the design review).

Every path class closed with the macro's repair margins, the broadcast of
the filter outputs to the final errors with 111 ps to spare. The routed
layout missed FF hold by 8.4 ps on the head of the ``aclk`` scan chain, and
the timing ECO, now with a hold margin per path class (26.4 ps on SRAM
input pins, 11.4 ps elsewhere), closed it with 42 hold buffers. Run 34
signed the derivative off in the project checkout: SIGNOFF PASS, setup
+45.5 ps, hold +25.5 and +9.4 ps, 42.61 mW, IR 0.78%, 2 SLVT cells, and
every own check passed, ``check_pins`` (the pins' edges, layers and order
against the macro's) among them.

Also in this release:

- The README gives the design, the products and their figures, and the
  release history moved here.
- Every product's picture is drawn by ``make figures`` at one scale, with
  wiring, the supply mesh and the SRAMs' names, on a 256-colour palette.
- ``make report_worst_paths`` writes the full worst setup path at SS and
  hold path at FF with the sign-off constraints (``runs/reports/1g`` and
  ``runs/reports/c8``).
- The routing stages take turns in two slots, since three routers at once
  exhausted the machine's 48 GB (run 31).
- CI runs the 850 MHz products, the grade and the derivative side by side
  (552 s in run 36).
- The grade was rebuilt with the changed timing ECO and signed off with its
  released record (run 32), and the base again passed ``check_base`` (run
  37).
- The floorplan check requires exactly 149 port registers, where it
  accepted any count from 140, so a layout with the ten ``fe_valid`` copies
  folded into one now fails CI (run 39).
- Documents corrected, with no change to the design. A positive
  ``le_timing`` means an early sampling phase, and the front end adds it to
  its phase (specification, Loop-error unit, and finding R2-4). A setting
  for a whole sector needs D + 11 pairs after the previous sector before it
  is written (interface, Configuration during traffic). ``rst_n`` takes the
  ``DELAY`` value of cycle R' + 1 (interface, Resets).

Open: the release run in one fresh clone with all four products side by
side has not been made; the timing ECO still routes the whole design again;
the grade keeps its 2,028 hold buffers; the derivative has no ID faults of
its own.

Release 1.4
-----------

Release 1.4 holds two products of one function:

- the 850 MHz macro of release 1.3 (``pewter_vd``, ``ID`` ``0x5644_0413``),
  release 1.1's frozen layout with the ID register as a metal-only ECO,
  unchanged in this release, and
- the 1 GHz speed grade ``pewter_vd_1g`` (``ID`` ``0x5644_0414``, layout
  revision ``0x14``), which is new.

The grade is release 1.3's function, from the same sources and patches, laid
out again to close at 1 GHz in release 1.1's outline and pins, so the SoC
takes it without a floorplan change. ``make GRADE=1g`` builds it in
``build/flow_1g``. Its settings are in ``flow/grade_1g.mk``, its sign-off
configuration is ``signoff/pewter_vd_1g.toml`` and its views are in
``views/1g/``. The stage scripts read the grade's settings from the
environment, with defaults that leave the base's commands as they were.

.. image:: ../runs/figures/final_layout_1g.png
   :width: 480

The picture is the grade's routed layout of run 27. It keeps the outline,
pins and macro places of the 850 MHz macro.

Sign-off
~~~~~~~~

The grade was built from an empty ``build/`` on a new machine (run 27, the
flow of 73e85bd, 2 h 5 min to GDS) and gave **SIGNOFF PASS** with 29 checks
passed, the lock compared and all 13 goals met. Its record and views were
committed in 94a1c4f. Every own check passed on it, and its whole-die DRC
has no rule beyond release 1.1's stock ones. ``signoff run --release`` on
that build at 94a1c4f passed 30 checks with nothing pending (run 29, 484 s).

The first sign-off of the grade (run 26, the layout of run 24 at f09f99a)
had failed on routing, LVS and parasitics with one open net,
``clknet_balance_710768``, from a clock gate to its new balance buffer. The
timing ECO had opened its incremental global route after making that net,
so the net had no guide. The ECO now opens the global route before it adds
the balance buffers (73e85bd).

On the same machine the 850 MHz base was rebuilt in a fresh clone of
73e85bd (run 28) and ``check_base`` passed. The 850 MHz products'
sign-offs are those of run 25 (a fresh clone of 2b99b62), which gave
SIGNOFF PASS on both with records equal to release 1.3's and passed
``signoff run --release`` on both. The stage scripts the base runs have not
changed since. CI passed on a fresh clone of 1b23f17 with an empty ``HOME``
(run 30, exit 0 in 876 s).

The flow's tools now also run for an ordinary user. Where a plain mount
namespace is refused, ``flow/fixed_root.sh`` opens one inside an
unprivileged user namespace. The clock-tree stage run as root, as an
ordinary user, and with ``/run/pewter_vd`` missing gave the same database
as run 10 (sha256 ``18d5ff36…``, run 22).

Figures
~~~~~~~

=================================  ==================  ==================  ==================
figure                             850 MHz, 1.3        1 GHz grade         target of the
                                   (run 19)            (run 27)            grade
=================================  ==================  ==================  ==================
``clk`` / ``aclk`` period          1,176 / 2,352 ps    1,000 / 2,000 ps    1,000 / 2,000 ps
setup at SS (``func``)             +54.6 ps            +37.6 ps            at least +30 ps
FF hold, SRAM input pins           +26.8 ps            +33.3 ps            at least +20 ps
FF hold, other endpoints           +8.0 ps             +11.7 ps            at least +5 ps
shift setup at SS (100 MHz)        +6.39 ns            +6.43 ns            met
mean insertion at SS, clk / aclk   216.0 / 239.2 ps    226.0 / 246.0 ps    at most 350 ps
port-register skew                 22.8 ps             21.9 ps             within 30 ps
port registers from their pins     5.29 um             5.29 um             within 10 um
power at SS (workload)             39.44 mW            45.34 mW            at most 50 mW
leakage at SS                      --                  1.40 mW             --
IR drop, worst rail                0.98%               1.47% (9.2 mV)      at most 2%
SLVT cells                         25 (0.05%)          617 (1.12%)         at most 25%
cells placed / cell area           53,426 synth.,      55,232 placed,      --
                                   6,858.0 um2         7,014.4 um2
utilization, floorplan / routed    53.23% / 54.40%     53.24% / 55.34%     53% at the
                                                                           floorplan
wire length                        278,867 um          276,069 um          --
bench throughput                   1.7007 Gb/s         2.0 Gb/s            at least 2.0 Gb/s
early decisions, spread            8 cycles, 0         8 cycles, 0         8, 0
whole-die DRC                      55,559 markers in   55,718 markers in   no rule beyond
                                   17 stock rules      16 of those rules   release 1.1's
footprint                          --                  LEF byte-equal to   1.1's outline
                                                       ``views/base``      and pins
=================================  ==================  ==================  ==================

The grade's figures are from its sign-off record and own checks of run 27.
Its latest clock arrival with derates is 274.9 ps (``aclk`` at SS), and
``check_footprint`` found the outline, the 169 pins in the same order and
the 167 signal and 28 supply pin shapes equal to the 850 MHz macro's. The
stall run on the RTL and the routed netlist was bit-exact at 8 valid cycles
with 47 ``ID`` reads checked on each. The grade's clock insertion per corner,
power and IR drop are in the Pewter-VD integration notes, section "1 GHz
speed grade".

How the grade closed
~~~~~~~~~~~~~~~~~~~~

Release 1.1's layout timed at 1 GHz missed by 121 ps on 350 endpoints
(run 23). Three path classes made the gap. The worst path between the named
registers or pins of each class, at SS with the ``func`` constraints, is
given below (``make report_classes``).

=========================================  ===================  ===================
path class                                 1.1 routed, 1 GHz    grade routed
                                           (run 23)             (run 27)
=========================================  ===================  ===================
delay line to NP-filter estimates          -121.3 ps            +48.3 ps
preliminary ACS to ACS                     -6.6 ps              +59.6 ps
preliminary ACS to best-state decision     -119.9 ps            +59.3 ps
final ACS                                  +63.3 ps             +102.1 ps
traceback SRAM inputs                      +359.1 ps            +235.7 ps
traceback SRAM outputs                     +461.3 ps            +437.8 ps
``fe_valid`` copies to clock-gate enables  +268.8 ps            +359.4 ps
all paths                                  -121.3 ps            +37.6 ps
=========================================  ===================  ===================

Synthesis at 1,000 ps barely changed the netlist (53,435 cells against
53,426 at 1,176 ps), so the gap was closed in implementation. Setup is
repaired to 50, 30 and 20 ps of margin at placement, after the tree and at
global route, by sizing, buffering and SLVT on the cones that the repair
picks by slack. A scripted timing ECO on the routed database
(``flow/timing_eco.tcl``) then makes Vt, size and pin swaps for setup and
adds buffers for hold, with only the changed cells legalized. It also puts
a ``BUFx4`` after nine clock gates whose registers arrived 22 to 37 ps
early, since the ``shift``-mode port-register skew had been 35.8 ps. SLVT
adds 0.033 mW of leakage at SS and 76.2 ps of setup (``make report_vt``).
The floorplan, the SRAM columns and the filter bank did not move, and no
useful skew was applied beyond the nine balance buffers. The run records of
runs 23 to 27 give each step.

Open on the grade
~~~~~~~~~~~~~~~~~

- The timing ECO's router routes the whole design again. ``pin_access`` is
  needed after the ECO's changes, since without it a pin that no change
  touched was left without an access point (DRT-1231, twice). With it the
  router starts over on the same guides (2,736 s in run 27).
- The ECO adds 1,176 hold buffers, because hold is repaired to 20 ps of
  margin in the flow's constraints after the reroute moved hold by up to
  6.4 ps. 2,028 hold buffers stand in the grade against 680 in release 1.1,
  most of them on scan hops (run 27).
- The grade has no ``[[fault]]`` entries. The ID faults run in the 850 MHz
  ECO's configuration, on the same patched sources.
- The SRAM view is typical-only, as at 850 MHz. ``aclk`` is 20 ps later
  than ``clk`` at SS.
- Until 94a1c4f the floorplan check of a grade read the base's databases
  (``build/flow``), so CI's grade run had judged the base's placement. It
  now reads the grade's, and passed on them in run 27.
- ``flow/timing_eco.tcl`` repeats the first 15 lines of ``flow/route.tcl``
  (reading the database, the constraints, and the wire and layer settings),
  which the project's duplicate finder reports. Sharing them would change
  the base's routing script, whose content starts the base's stage again,
  and was left for a release that rebuilds and checks the base anyway.
- The grade's Liberty views are written one corner a session, from an SDC
  without a driving cell on the clock ports, as the 850 MHz views are.

Release 1.3
-----------

Release 1.3, commit 2a26554, adds the read-only identification register
``ID`` at offset ``0xFC`` to release 1.1 as a metal-only ECO. ``ID`` reads
``0x5644_0413``, which holds the block code, NUM_CLASSES and layout revision
``0x13``. It carries release 1.2's register in the form that an ECO takes.

Changes
~~~~~~~

The frozen design is release 1.1. Its RTL and testbench are locked, and its
model, cases, constraints and stage scripts are release 1.1's. ``make``
rebuilds its routed database by the full flow, and no routed database is
committed. ``make check_base`` compares the rebuilt base with release 1.1
cell by cell (master, place and orientation, fill included) and layer by
layer (every wire and via shape). The bases of run 18 (a fresh clone) and
run 19 (a new machine) equal release 1.1 in all of them, and run 18's DEF
and netlist equal run 10's byte for byte. The base's sign-off
(``signoff/pewter_vd.toml``) gave release 1.1's figures.

The ECO is a set of patches (``eco/id/``) applied to a copy of the frozen
sources under ``build/``. They cover the RTL, the bench's ID tests, the
model and the case generator. The ECO's sign-off configuration,
``signoff/pewter_vd_id.toml``, reads the same locked limits, judges the copy
and the ECO layout, and keeps the base's cells, pins, outline and upper
layers under ``[frozen]``. It sets the job's targets as goals and plants
eight faults of the ID logic, each caught by the bench.

``flow/eco.tcl`` rewires 38 of the 180 spare gates into the ID decode and
the read path. The 68 patch nets (one tie-high net fewer than release 1.2's
69) are then routed alone on M2 to M5, with every other net's wiring held.
In a scratch session every other net is special wiring, and each round's
routes are spliced into the database and checked with every net as a routed
net again, because the router does not apply the corner-spacing rule
against special shapes. Markers on the patch become keep-outs for the next
round (5 rounds in run 19).

The flow's tools run in a private mount namespace with the project at one
fixed path (``flow/fixed_root.sh``), so builds repeat in any folder. In
run 16 two checkouts with paths of different length gave different
clock-tree databases when started as in release 1.1, and byte-equal ones,
equal to run 10's, when started this way.

Sign-off
~~~~~~~~

Release 1.3 was built and signed off by run 19, the targets of ``make
signoff`` on a new machine in a checkout with nothing uncommitted and an
empty ``build/`` (design, flow and views of 9d72c3f), and by
run 20, ``signoff run --release`` on both configurations of that build.
Both sign-offs gave SIGNOFF PASS at SS, TT and FF in the ``func`` and
``shift`` modes. For the ECO, ``frozen``, ``equiv``, ``rtl`` and ``faults``
were judged and passed, and every goal was met. Every own check passed on
both designs, and ``signoff run --release`` passed with nothing open on both
(run 20). Run 21 ran ``make signoff`` as one command in a fresh clone of
34b4f06 with an empty ``HOME``. Both sign-offs and every own check passed in
8,568 s, with the same record, views and routed DEF as run 19.

Against releases 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============================  ==============  ==============  ==============  ===============
figure                        1.1, run 10     1.2, run 14     1.3, run 19     target of 1.3
============================  ==============  ==============  ==============  ===============
masks changed against 1.1     --              13 (M1 to M7,   11 (M1 to M6,   fewest the
                                              V1 to V6)       V1 to V5)       router allows
nets rerouted                 --              25,569          70              the patch's
                                                                              nets
spare gates used              0 of 180        38 of 180       38 of 180       as needed
cells added, removed,         --              0, 0, 0, 0      0, 0, 0, 0      0
moved, resized
setup at SS (func)            +54.7 ps        +53.2 ps        +54.6 ps        at least +40 ps
setup at SS, patched paths    --              +1,358.3 ps     +1,335.6 ps     --
FF hold, SRAM input pins      +26.8 ps        +27.4 ps        +26.8 ps        at least +20 ps
FF hold, all other endpoints  +8.1 ps         +8.5 ps         +8.0 ps         at least +5 ps
FF hold, patched paths        --              +25.6 ps        +26.2 ps        at least +5 ps
shift setup at SS             +6.39 ns        +6.39 ns        +6.39 ns        as 1.1
mean insertion at SS,         216.0 and       216.3 and       216.0 and       at most 350 ps
clk and aclk                  239.4 ps        239.2 ps        239.2 ps
port-register skew            22.8 ps         23.0 ps         22.8 ps         within 30 ps
IR drop, worst rail           0.98%           0.98%           0.98%           at most 2%
power at SS                   39.43 mW        39.44 mW        39.44 mW        --
wire length                   277,359 um      278,699 um      278,867 um      --
whole-die DRC markers         55,567 in       55,464 in       55,559 in       no new rule
                              17 rules        17 rules        17 rules
============================  ==============  ==============  ==============  ===============

Release 1.1's figures are run 10's, and the rebuilt base of run 19 signs
off with the same record (setup +54.655 ps, hold +8.122 ps, 39.433 mW,
277,359 um). Patched paths are the paths through the 68 nets of the patch,
from ``make report_eco``. FF hold is the worse of the two modes, from
``make report_hold`` and ``check_hold`` on the sign-off constraints. Masks
count the metal and via layers whose shapes differ from release 1.1
(``scripts/eco_diff.py`` and sign-off's ``frozen`` check).

The 70 rerouted nets are the 68 of the patch and ``_051033_`` and
``_052468_``, base nets on M1 to M5 that run over pins of spare group
``3_3`` which the patch must reach. ``_030854_``, a rewired read-data net,
loses its release 1.1 route, which led only to the sink that the patch
takes away and held its single M6 segment and two V5 vias. That deletion is
the whole of the change on V5 and M6. Against release 1.1 the whole-die DRC
has the same 17 rules with equal counts but M4.S.5 (766 to 760) and
V5.M6.AUX.2 (6,785 to 6,783). Setup at SS moved by -0.02 ps and FF hold by
-0.1 ps.

Targets
~~~~~~~

The targets of the specification, on release 1.3:

=================================  ==================  =====================================  ===
target                             required            measured                               run
=================================  ==================  =====================================  ===
setup at SS (func)                 1.176 ns clock      +54.6 ps, 0 TNS                        19
setup at SS (shift)                10 ns               +6.39 ns                               19
hold at FF, both modes             0 or more           +8.0 ps                                19
AXI clock                          2.353 ns            2.352 ns in the SDC, met               19
insertion delay, clk and aclk      at most 350 ps      216.0 and 239.2 ps mean at SS,         19
                                                       257.6 and 265.3 ps latest with derate
port-register skew                 within 30 ps        22.8 ps (sign-off clocks check)        19
port registers by their pins       within 10 um        5.29 um worst (west edge)              19
clock-pin slew at TT               at most 60 ps       42.7 ps                                19
early-decision latency             at most 8 cycles    8 in every run                         19
early latency spread over runs     0                   0                                      19
throughput                         at least 1.7 Gb/s   1.7007 Gb/s                            19
stall run, RTL and routed netlist  bit-exact, latency  bit-exact, 8 valid cycles as with      19
                                   unchanged           no drops, every ID read checked
cells                              about 50,000        53,426 synthesized, 50,009 logic       19
                                                       cells (size check)
floorplan                          1.5:1 at 53%        1.5:1 at 53.23%                        19
die area                           at most 18,025 um2  18,024.8 um2                           19
IR drop per rail                   at most 2%          0.98% worst rail                       19
SLVT share                         at most 25%         25 cells (0.05%)                       19
DRC, sampled and whole die         no class beyond a   none, ACTIVE.LUP.1 not judged on       19
                                   stock block's       the whole die (see below)
line and branch coverage           90%                 99.36% and 97.83%                      19
mutants caught                     26/30 and 14/20     30/30 and 20/20                        19
ID faults (sign-off)               every one caught    8 of 8, each by the bench              19
=================================  ==================  =====================================  ===

The project's own checks all passed on both designs in run 19. On the
frozen design they are the four-state run with no unknown output after
reset, ``check_base`` (the rebuilt base equals release 1.1), the floorplan
and scan rules on the placed and the routed database, utilization (53.23%
at the floorplan and 54.40% after routing), the SLVT share, the insertion
delay on both clocks at SS, TT and FF, a shift through all eight scan chains
of the routed netlist, the views against the design, the stall run and the
FF hold margins in both modes. On the ECO the same checks ran on the patched
copy and layout, except ``check_base`` and the placed-database rules, with
the stall run reading the ``ID`` register (14 and 33 reads, each checked)
on the RTL and the routed netlist. Figures that involve the SRAMs rest on
their typical-only Liberty with a 10% derate and are estimates. The
stall-run netlist simulation is zero-delay, so its timing rests on the
static analysis at SS and FF.

Closed in release 1.3
~~~~~~~~~~~~~~~~~~~~~

The ID register is carried in the ECO form. No routed database is
committed. The frozen design is release 1.1, rebuilt by make and shown
equal to it by ``check_base``. The ECO's RTL and test changes are patches
applied to a copy, and the ECO has a sign-off configuration of its own. The
ID faults are the sign-off command's ``[[fault]]`` entries, which replace
the project's mutant runner. The patch is routed alone, so 11 masks change
against release 1.2's 13 and 70 nets are rerouted against 25,569. Builds
repeat in any folder, because the flow's tools see the project at one fixed
path (run 16).

Open at release 1.3
~~~~~~~~~~~~~~~~~~~

- The patch changes V5 and M6 by one net, by deletion only. In release 1.1
  ``_030854_`` is a two-pin net whose whole route, an M6 segment of 26.5 um
  and two V5 vias among it, leads from its driver to the one sink that the
  patch takes away. Its new route, to a spare inverter, lies on M1 to M4.
  Keeping the old route would leave a floating wire. No shape is added on
  V5 or above, and ``[frozen]`` names the net under ``except`` with its
  reason.
- The router applies the corner-spacing rule between its own wires but not
  against special shapes, so the patch is routed in rounds with a rule
  check after each splice (5 rounds in run 19, with 35, 19, 10, 6 and 0
  markers on the patch). The rounds are deterministic at the pinned thread
  count, but a different base could need more than the 10 allowed.
- The tie pin on every revision bit costs about 12 spares. A change of a
  bit from 0 to 1 on an AO21, or from 1 to 0 on an OAI21, needs a tie-high
  in its group. Every group used but ``spare_4_4`` keeps a gate that gives
  1 with its inputs on the tie-low net. ``spare_4_4`` keeps only its BUF,
  and the tie-high of its revision bit 0 is already its NAND2.
- The SRAM timing view is typical-only. The 20 ps hold margin on its inputs
  and the 10% derate stand in for the missing corners. Minimum input delays
  are 0 on every port.
- 680 hold buffers remain (run 10). 176 are behind input ports, whose
  minimum input delay is 0 against the mean clock arrival. 71 are on SRAM
  pins, whose 50 ps hold time the early SRAM clock does not fully cover on
  the shortest paths. 91 are on scan hops, where a hop still loses up to
  the 4 ps ordering window plus a group's spread. 342 are on functional
  paths between leaves, from the clock skew (45.6 ps at SS). The run 10
  record gives each reason.
- The ``aclk`` tree is 23.2 ps later than the ``clk`` tree at SS (run 19).
- The whole-die DRC does not judge ACTIVE.LUP.1, whose 30 um reach exceeds
  its window margin. The sign-off command's tap-distance check passes.
- The flow's tools run in a private mount namespace (``flow/fixed_root.sh``).
  Root creates it directly, and any other user creates it inside an
  unprivileged user namespace, which the machine must allow. The clock-tree
  stage run as root and as an ordinary user (with ``/run/pewter_vd`` present
  and absent) gave databases with sha256 ``18d5ff36…``, equal to run 10's
  (run 22).
- ``flow/eco_wires.tcl`` and ``scripts/base_figures.tcl`` share a six-line
  loop over a wire's shapes, which the project's duplicate finder reports.
  The finder also pairs, by shape, the AO21 and the inverter-and-OAI21 cases
  of a read data bit in ``flow/eco.tcl``. They wire different gates and tie
  the opposite value.

Release 1.2
-----------

Release 1.2, commit 3b5c072, adds the read-only identification register
``ID`` at offset ``0xFC`` as a metal-only change of release 1.1. ``ID``
reads ``0x5644_0412`` (block code, NUM_CLASSES and layout revision
``0x12``). The RTL stays frozen at f7afe14 but for this change (a3fdaff).

Changes
~~~~~~~

The build unpacks release 1.1's routed database from ``base/`` and checks
its checksum. ``flow/eco.tcl`` rewires 38 of the 180 spare gates into the ID
decode and the read path and routes the signal nets again, and the build
goes on to the GDS, the whole-die DRC, the views, the reports, the sign-off
command with ``--record`` and the own checks. No cell was added, removed,
moved or resized, fillers included. The patch is 69 nets with 2,320.3 um of
wire. Sign-off counts 25,569 nets rerouted in all, and the other 27,000 or
so came out as they were. The base layers, V7, M8, V8 and M9 are unchanged,
and M1 to M7 and V1 to V6 change, because the ECO stage routes every signal
net again. The run 12 record gives the four attempts to route the patch
alone and why they failed.

Sign-off
~~~~~~~~

The figures come from run 14, a ``make -j 3 signoff`` in a fresh clone with
an empty ``build/``. Run 13, the same clone's first build, failed sign-off's
electrical check with 487 ps of slew at SS on the decode's long net
``id_read_n``, driven by a NAND2x1 over 180 um of wire. A spare BUFx2 now
drives it (b51da40), and run 14 rebuilt the clone from the ECO stage. The
sign-off command gave SIGNOFF PASS at SS, TT and FF in the ``func`` and
``shift`` modes with ``frozen``, ``equiv`` and ``rtl`` judged and passed,
every own check passed, and ``signoff run --release`` (run 15, 3b5c072)
passed with nothing open.

=============================  ===================  ===================  ===============
figure                         release 1.1, run 10  release 1.2, run 14  target of 1.2
=============================  ===================  ===================  ===============
cells added, removed,          --                   0, 0, 0, 0           0
moved, resized
spare gates used               0 of 180             38 of 180            as needed
setup at SS (func)             +54.7 ps             +53.2 ps             at least +40 ps
setup at SS, patched paths     --                   +1,358.3 ps          --
FF hold, SRAM input pins       +26.8 ps             +27.4 ps             at least +20 ps
FF hold, all other endpoints   +8.1 ps              +8.5 ps              at least +5 ps
FF hold, patched paths         --                   +25.6 ps             at least +5 ps
shift setup at SS              +6.39 ns             +6.39 ns             as 1.1
mean insertion at SS,          216.0 and 239.4 ps   216.3 and 239.2 ps   at most 350 ps
clk and aclk
port-register skew             22.8 ps              23.0 ps              within 30 ps
clock-pin slew at TT           42.7 ps              43.1 ps              at most 60 ps
IR drop, worst rail            0.98%                0.98%                at most 2%
power at SS                    39.43 mW             39.44 mW             --
wire length                    277,359 um           278,699 um           --
whole-die DRC markers          55,567 in 17 rules   55,464 in 17 rules   no new rule
=============================  ===================  ===================  ===============

Other figures of run 14 are 53,363 synthesized cells (49,996 logic cells),
53.22% utilization at the floorplan and 54.40% routed, 25 SLVT cells
(0.05%), 258.0 and 265.6 ps latest insertion with derate at SS, 99.4% line
and 97.8% branch coverage, 30/30 and 20/20 mutants caught, and 17 of 17
targeted mutants of the ``ID`` register caught by the own check. Setup at
SS is 1.5 ps below release 1.1's and hold at FF 0.4 ps above.

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

- The ECO stage routes every signal net again, so 13 masks change (M1 to
  M7, V1 to V6) where the patch alone would need few. The detailed router
  reloads the routed base with 446 spacing markers of its own, which
  sign-off and the DRC deck pass, and stops on a pin without access point
  when it rips up a neighbour of the patch (run 12). Release 1.3 routes the
  patch alone.
- The tie pin on every revision bit costs about 12 spares (see release 1.3).
- The SRAM timing view is typical-only, and minimum input delays are 0 on
  every port.
- 680 hold buffers remain (run 10).
- The clock-pin slew at TT rose from 34.5 ps to 42.7 ps (limit 60 ps) and
  the worst IR drop from 0.87% to 0.98% (limit 2%, at a clock-gate buffer
  near the south-west corner), run 10 against run 7, and they stand at
  43.1 ps and 0.98% in run 14.
- The ``aclk`` tree is 22.9 ps later than the ``clk`` tree at SS (run 14).
- The whole-die DRC does not judge ACTIVE.LUP.1.
- A build repeats byte for byte only in the same folder, because the
  mirroring step of OpenROAD's detailed placer breaks ties by the process's
  memory layout, which the working folder's path shifts. This applies only
  to a full-flow build (``LAYOUT=rtl``), since the release starts from the
  committed base database. Release 1.3 runs the tools at a fixed path.
- ``scripts/hold_buffers.tcl`` and ``flow/scan.tcl`` share a six-line net
  walk, and ``scripts/stall_run.py`` and ``scripts/check_scan.py`` an
  eight-line cell-model block.

Release 1.1
-----------

Release 1.1, commit 3766130, stitches the scan chains again from the clock
tree, clocks the SRAMs ahead of the flip-flops from a branch of their own,
gives the SRAM inputs 20 ps of hold margin at FF, and runs the flow's tools
in a fixed environment.

Sign-off
~~~~~~~~

The figures come from run 10, a ``make -j 3 signoff`` in a fresh clone with
an empty ``build/``. The clone was made at 05f1d1f, whose build was stopped
at global route, and brought to c024c51, from which the clock-tree stage on
was built again. The stages before it were up to date by their input
hashes. The sign-off command gave SIGNOFF PASS at SS, TT and FF in the
``func`` and ``shift`` modes, with the outline goal among its goals and the
committed views equal to those just built, and every own check passed.
``signoff run --release`` (run 11, 3766130) passed 30 checks, the lock and
the record among them, with nothing open.

===================================  ===================  ===================  =================
figure                               release 1.0, run 7   release 1.1, run 10  target of 1.1
===================================  ===================  ===================  =================
hold buffers, all                    1,628                680                  at most 800
hold buffers on scan hops            885                  91                   at most 100
FF hold, SRAM input pins             +4.3 ps              +26.8 ps             at least +20 ps
FF hold, all other endpoints         +5.8 ps              +8.1 ps              at least +5 ps
setup at SS (func)                   +43.8 ps             +54.7 ps             at least +40 ps
cell area                            6,927.3 um2          6,858.0 um2          below 1.0
power at SS                          39.49 mW             39.43 mW             below 1.0
===================================  ===================  ===================  =================

Scan hops count the buffers that end only on SI pins and those that end on
SI and other pins (766 and 119 in run 7). Other figures of run 10 are
6.39 ns of shift setup, 216 and 239 ps mean insertion at SS (265.2 ps
latest with derate), 22.8 ps port-register skew, 42.7 ps clock-pin slew at
TT, 0.98% IR drop, 25 SLVT cells (0.05%), 1.353 mW of leakage at SS,
53.23% utilization at the floorplan and 54.40% routed, and 55,567
whole-die DRC markers in 17 stock rules. The run 10 record gives the
figures before and after, by source.

Closed in release 1.1: the 4.3 ps FF hold margin into an SRAM pin (now
+26.8 ps, with a 20 ps margin on every SRAM input set in the repair
constraints and checked by ``check_hold``), the 1,628 hold buffers (now
680, each class explained in the run 10 record), and the weakness that
routing did not repeat between two builds of one commit. That weakness was
misread. The two builds of release 1.0 differed from the clock-tree stage
on, through one cell's orientation chosen by the process's environment
(correction in the run 7 record), and the flow now runs its tools in a
fixed environment.

Open at release 1.1
~~~~~~~~~~~~~~~~~~~

- The SRAM timing view is typical-only, and minimum input delays are 0 on
  every port.
- 680 hold buffers remain, each class with its reason in the run 10 record.
- The clock-pin slew at TT rose from 34.5 ps to 42.7 ps and the worst IR
  drop from 0.87% to 0.98%, run 10 against run 7.
- The ``aclk`` tree is 23.4 ps later than the ``clk`` tree at SS.
- The whole-die DRC does not judge ACTIVE.LUP.1.
- A build repeats byte for byte only in the same folder (closed in
  release 1.3).
- ``scripts/hold_buffers.tcl`` and ``flow/scan.tcl`` share a six-line net
  walk, and ``scripts/stall_run.py`` and ``scripts/check_scan.py`` an
  eight-line cell-model block.

Release 1.0
-----------

Release 1.0, commit 53e851c, is the first release of the macro. It holds the
RTL frozen at f7afe14, the flow that builds the layout from it, the sign-off
configuration with the locked limits, the abstract and Liberty views at SS
and FF of run 7, the integration notes, and runs 1 to 8 with their records.
A later RTL change needs a reason from a report, a review or a failing test,
and is made as an ECO.

The figures come from run 7, a ``make signoff`` in a fresh clone with an
empty ``build/``, made at 9cab8e1 and brought to 53e851c on the way with
the views it built and a fix to the stall run. The sign-off command gave
SIGNOFF PASS at SS, TT and FF in both modes, and every own check passed.
``signoff run --release`` on the same build passed 29 checks with nothing
open (run 8).

=================================  ===================  ===================================
target                             required             measured (run 7)
=================================  ===================  ===================================
setup at SS (func)                 1.176 ns clock       +43.8 ps, 0 TNS
setup at SS (shift)                10 ns                +6.43 ns
hold at FF, both modes             0 or more            +4.3 ps
insertion delay, clk and aclk      at most 350 ps       218 and 238 ps mean at SS,
                                                        262.8 ps latest with derate
port-register skew                 within 30 ps         25.8 ps
port registers by their pins       within 10 um         5.29 um worst (west edge)
clock-pin slew at TT               at most 60 ps        34.5 ps
early-decision latency, spread     at most 8, 0         8, 0
throughput                         at least 1.7 Gb/s    1.7007 Gb/s
cells                              about 50,000         50,035 logic cells (53,447 in all)
floorplan                          1.5:1 at 53%         1.5:1 at 53.23%, 54.81% routed
die area                           at most 18,025 um2   18,024.8 um2
IR drop per rail                   at most 2%           0.87% worst rail
SLVT share                         at most 25%          6 cells (0.01%)
line and branch coverage           90%                  99.0% and 97.3%
mutants caught                     26/30 and 14/20      30/30 and 20/20
=================================  ===================  ===================================

Open at release 1.0
~~~~~~~~~~~~~~~~~~~

- FF hold had 4.3 ps of margin, on a path into a delay-line SRAM's write
  data, so it rested on the SRAM's typical-only view (closed in release
  1.1).
- 1,628 hold buffers, most on the scan and input paths (680 in release 1.1).
- The ``aclk`` tree was 19.9 ps later than the ``clk`` tree at SS.
- The whole-die DRC does not judge ACTIVE.LUP.1. Its four markers stand
  where a window clips away the nearest tap (11.5 um away), and the sign-off
  command's tap-distance check passes.
- Routing was thought not to repeat between two builds of one commit. This
  was misread and corrected in release 1.1.
