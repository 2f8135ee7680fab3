Runs 16 to 19: release 1.3, the ID register in the ECO form
===========================================================

Release 1.3 carries the ``ID`` register of release 1.2 (layout revision
``0x13``) in the form an ECO takes: the frozen design is release 1.1 and is
rebuilt by make, the change is a set of patches applied to a copy, and the
patch nets are routed alone with every other net's wiring held. Run 16
showed where the build still depended on its folder, run 17 developed the
patch routing on release 1.1's database, run 18 is ``make signoff`` in a
fresh clone and run 19 the release runs.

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

The frozen design rebuilt
-------------------------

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
