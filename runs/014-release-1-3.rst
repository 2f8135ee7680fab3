Runs 16 to 21: release 1.3, the ID register in the ECO form
===========================================================

Release 1.3 carries the ``ID`` register of release 1.2 (layout revision
``0x13``) in the form an ECO takes: the frozen design is release 1.1 and is
rebuilt by make, the change is a set of patches applied to a copy, and the
patch nets are routed alone with every other net's wiring held. Run 16
showed where the build still depended on its folder, run 17 developed the
patch routing on release 1.1's database, run 18 rebuilt the base in a
fresh clone (its ECO was cut off when the machine stopped), run 19 is the
release build and sign-off on a new machine from an empty ``build/``, run 20
the release runs, and run 21 ``make signoff`` as one command in a fresh
clone.

Run 16: the tree stage in four folders
--------------------------------------

The clock-tree stage of release 1.1 (run 10's ``3_scan.odb`` and the stage
scripts of ab1570a) ran in four checkouts at 4 threads each. With the
tools started as in release 1.1 (``env -i`` and a fixed environment), a
checkout with a short path and one with a long path gave different
databases (they differ from byte 18,684,774). The working folder reaches the
tools as their current directory, as ``PWD`` set by the ``openroad`` wrapper,
and inside every path that Tcl normalizes, and the build link's real path
comes in with it.

``flow/fixed_root.sh`` now starts every flow tool in a private mount
namespace, with a tmpfs at ``/run/pewter_vd`` that holds the project's
entries bind-mounted and the build folder's real path mounted as
``build/``. The two checkouts so started gave byte-equal databases, equal to
run 10's as well:

=======================================  ===============  ==============
checkout (start)                         ``4_cts.odb``    time
=======================================  ===============  ==============
short path, release 1.1's start          ``18d5ff36…``    798 s
long path, release 1.1's start           ``12f24590…``    814 s
short path, ``fixed_root.sh``            ``18d5ff36…``    814 s
long path, ``fixed_root.sh``             ``18d5ff36…``    798 s
run 10 (release 1.1)                     ``18d5ff36…``    --
=======================================  ===============  ==============

The start needs the privilege to create a mount namespace (root, as CI and
the flow run here).

Run 18: the frozen design rebuilt
---------------------------------

Run 18 is a fresh clone in a folder other than the project checkout, with
an empty ``build/`` link and an empty ``HOME``, made at d79cdcc (the frozen
design's sources and stage scripts are release 1.1's; ``flow/Makefile``
gained ``fixed_root.sh`` and the ECO steps). ``make final`` rebuilt the
base in 4,455 s (synthesis 106 s, placement 261 s, the tree 803 s, routing
3,093 s). Every stage up to the tree gave release 1.1's files byte for byte
(run 10); the routed databases differ in their bytes, but the DEF and the
netlist written from the final one equal run 10's byte for byte, and the
GDS differs only in its header's date. ``make check_base`` passed: 287,245
cells with their masters, places and orientations in all 64 buckets, and
the shapes of every metal and via layer, signal and special, equal to the
reference figures taken from release 1.1's database.

Brought to c6a66cd, the clone ran ``make LAYOUT=base signoff_layout``: the
views (equal to release 1.1's in ``views/base/`` byte for byte), the
reports, ``signoff run signoff/pewter_vd.toml --record`` and the own
checks. SIGNOFF PASS, 28 passed (lock not applicable in a clone, no
``[frozen]`` and no fault in this configuration), the record equal to
release 1.1's figures: setup at SS +54.7 ps, hold +8.1 ps, power 39.43 mW,
wire 277,359 um, 53,447 synthesized cells. Every own check passed,
``check_base`` among them, and ``check_hold`` gave +26.8 ps on SRAM input
pins and +8.1 ps elsewhere at FF in both modes, as in release 1.1.

Run 17: routing the patch alone
-------------------------------

Run 17 developed the ECO stage on release 1.1's routed database (run 10's
``6_final.odb``, which the rebuilt base equals), in the project checkout.
``flow/eco.tcl`` makes the same netlist edit as release 1.2 with revision
``0x13``: 38 spares, 68 patch nets (one fewer tie-high net than 1.2's 69).
It no longer routes; it removes the patch nets' wires and writes the
patched database and DEF.

``flow/eco_route.tcl`` reads that DEF into a scratch session, makes every
other net special with its wires and vias as special shapes, and routes the
patch on M2 to M5 (global route: 68 nets, 2,395 um, no overflow). Its steps,
in the order they were found:

- Routed to the router's end, the patch kept two M2 shorts for 64
  iterations (1,959 s): the held net ``_051033_`` runs over two pins of
  spare group ``3_3`` that the patch must reach (``spare_3_3_low`` and
  ``id_read_n``). A probe pass of 10 iterations now names each held net in
  the router's markers, checks that its wiring lies on M1 to M5, and the
  rounds after it route that net again as well: ``_051033_`` and
  ``_052468_``, both on M1 to M5. The route then ended clean after 5
  iterations (238 s).
- ``flow/eco_splice.tcl`` parses the routed nets' wiring from the scratch
  DEF and encodes it into the patched database, so every other net keeps
  its wire as the base encoded it (the parser and encoder were seen to
  reproduce 1,326 nets of the base exactly).
- The sign-off command on that layout passed every check (``frozen`` among
  them) but ``routing`` and ``drc``: 32 corner-spacing markers on M2 and M3
  (``Corner Spacing``, 20 nm between convex corners) and 6 of the deck's
  M3.S.6, each between a patch net and a held net. The router applies that
  rule between its own wires but not against special shapes.
- Twice the spacing for the patch nets (a non-default rule) left 163
  router markers after 7 iterations and was stopped.
- ``flow/eco_check.tcl`` now checks each round's spliced layout with the
  router's rule check (``drt::check_drc``) over the patch's box plus 2 um,
  where every net is a routed net again (84 s). A marker on a patch net
  becomes a keep-out (its box and 40 nm around it, on its layer), and the
  next round routes only the patch nets in markers, with the keep-outs, on
  the previous round's layout. On release 1.1's database the first three
  rounds left 35, 19 and 10 markers on the patch (23, 12 and 8 nets routed
  again); the box also holds the base's own 237 markers, which sign-off
  passes on release 1.1.
- One rewired base net, ``_030854_`` (it loses a read data sink to the
  patch), had an M6 segment with two V5 vias; routed again on M1 to M5 it
  loses them, so V5 and M6 change by that one net. ``[frozen]`` lists it
  under ``except`` with that reason.

Run 19: release 1.3 built and signed off
----------------------------------------

Run 19 ran on a new machine, in a checkout laid anew at f9dd2f6 with
nothing uncommitted and ``build/`` linked to an empty folder. It ran the
targets of ``make signoff`` in their order, with the ECO's build beside the
base's sign-off: ``make final`` (the base), then ``make LAYOUT=eco
DRC_JOBS=6 final views drc report_eco report_valid_copies report_hold``
while ``make LAYOUT=base signoff_layout`` signed off the base, and then
``make LAYOUT=eco signoff_layout``. Thread counts are the committed ones (4
in the stages, 8 in detailed routing, 12 in the ECO's routing rounds).

The base
~~~~~~~~

``make final`` took 2,946 s (synthesis 68 s, placement 187 s, scan 22 s,
the tree 476 s, routing 2,148 s). The tree stage's database equals run 10's
and run 18's byte for byte (``18d5ff36…``), on another machine, and
``make check_base`` passed: 287,245 cells in all 64 buckets and every metal
and via layer, signal and special, equal to release 1.1. The views equal
``views/base/`` byte for byte. ``signoff run signoff/pewter_vd.toml
--record``: SIGNOFF PASS, 29 passed (lock among them), with release 1.1's
figures (setup +54.655 ps, hold +8.122 ps, 39.433 mW, 277,359 um, 53,447
synthesized cells), so ``runs/signoff.csv`` kept its rows unchanged. Every
own check passed; ``check_hold`` gave +26.8 ps on SRAM input pins and
+8.1 ps elsewhere at FF in both modes.

The ECO
~~~~~~~

``flow/eco.tcl`` took 15 s: 38 spares, 68 patch nets. The probe pass left
2 markers (206 s) and released ``_051033_`` and ``_052468_``. The rounds (excerpt in
``runs/reports/eco_rounds.txt``):

=====  ===========  ==========  ===============  =================  ========
round  nets routed  keep-outs   markers on the   markers in the     time (s)
                                patch after      patch's box
=====  ===========  ==========  ===============  =================  ========
1      70           0           35               272                257
2      23           35          19               256                303
3      12           54          10               243                235
4      8            64          6                243                181
5      5            70          0                237                178
=====  ===========  ==========  ===============  =================  ========

Round times are route, splice and rule check together (the routes took
182, 230, 164, 110 and 103 s, the splices 8 or 9 s, the checks 62 to
67 s); the probe took 206 s, and the ECO stage about 23 minutes in all. The 237
markers left in the box are the base's own, all between base nets, which
sign-off passes on release 1.1 and here. The first three rounds repeat
run 17's counts exactly.

``scripts/eco_diff.py`` then failed on V5 and M6, as it should: the
rewired net ``_030854_`` loses its M6 segment and two V5 vias. It now takes
the nets of ``[frozen] except`` (4cf1e3a), lists them with the held layers
they changed, and still fails on any other net. 70 nets changed wiring
(68 of the patch, the two released); M1 to M5 and V1 to V4 changed, V5 and
M6 by ``_030854_`` alone, V6 to M9 not at all. The patch's wire is
2,429.1 um.

Timing through the patched nets (``runs/reports/eco_paths.txt``): worst
setup +1,335.6 ps and hold +63.2 ps at SS, +1,774.9 ps and +26.2 ps at FF.

The whole-die DRC of the ECO's GDS (``runs/reports/drc_whole_die.txt``):
55,559 markers in the same 17 rules as release 1.1's 55,567, equal rule by
rule but M4.S.5 (766 to 760) and V5.M6.AUX.2 (6,785 to 6,783).

The views were committed (9d72c3f; the LEF equals release 1.2's, the
Liberty differs from 1.2's in the ``s_axi_rdata`` pins' load and arcs by
under 0.1 fF and 0.4 ps). ``signoff run signoff/pewter_vd_id.toml
--record``: SIGNOFF PASS, 31 passed, with ``frozen`` (14 items: cells,
pins, pin order, outline, ports and the eight held layers, V5 and M6 with
one change each allowed by ``except``), ``equiv``, ``rtl`` and ``faults``
(8 of 8, each failing the bench) judged, and the 14 goals met (setup
+54.633 ps, hold +8.031 ps, 70 nets rerouted of 70 allowed, no cell added,
removed, moved or resized, insertion 239.2 ps, port skew 22.8 ps, IR
0.98%). Every own check passed on the patched copy and layout.

================================  ===============  ===============  ===============
figure                            1.1 (run 10)     1.2 (run 14)     1.3 (run 19)
================================  ===============  ===============  ===============
masks changed against 1.1         --               13               11
nets rerouted                     --               25,569           70
spare gates used                  0                38               38
setup at SS                       +54.7 ps         +53.2 ps         +54.6 ps
hold at FF                        +8.1 ps          +8.5 ps          +8.0 ps
FF hold, SRAM input pins          +26.8 ps         +27.4 ps         +26.8 ps
power at SS                       39.43 mW         39.44 mW         39.44 mW
wire length                       277,359 um       278,699 um       278,867 um
sign-off DRC and router           0 and 0          0 and 0          0 and 0
whole-die DRC                     55,567, 17       55,464, 17       55,559, 17
                                  rules            rules            rules
================================  ===============  ===============  ===============

Run 20: the release runs
------------------------

``signoff run --release -j 8`` on each configuration, in the project
checkout on run 19's build, each with its own ``--out``:
``signoff/pewter_vd.toml`` gave SIGNOFF PASS, 30 passed, nothing open; and
``signoff/pewter_vd_id.toml`` gave SIGNOFF PASS, 32 passed, nothing open
(the eight faults run again and caught, and ``record`` compared the run's
figures with the rows of run 19 in ``runs/signoff.csv``: 17 of 17 equal).
The base's run compared its figures with release 1.1's rows, which run 19
left unchanged. Later commits change only the folder of the ECO's logs
(6165a2f), the records and the documents.

Run 21: ``make signoff`` in a fresh clone
-----------------------------------------

Run 21 cloned 34b4f06 into a folder other than the project checkout, with
``build/`` linked to an empty folder, and ran ``make signoff`` as one
command under ``env -i`` with an empty ``HOME``: exit 0 in 8,568 s (base
route 2,231 s, the tree 532 s, the ECO's probe 248 s). The frozen design:
SIGNOFF PASS, 28 passed (lock not applicable in a clone), ``check_base``
PASS and every own check passed. The ECO: the same five rounds with the
same marker counts as run 19 (35, 19, 10, 6 and 0), ``eco_diff`` pass,
SIGNOFF PASS, 30 passed (lock not applicable, ``record`` written), and
every own check passed. Its ``--record`` left ``runs/signoff.csv`` equal
to the committed one for both configurations, the base's and the ECO's
DEF equal run 19's byte for byte, and the views of both equal the
committed ``views/`` and ``views/base/``.
