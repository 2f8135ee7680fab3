Pewter-VD runs
==============

Each row is one run of the flow or of the sizing step. Figures at SS use the
``func`` constraints with scan flip-flops, clock gates, 5% derates and the
35 ps setup uncertainty, and ideal clocks before the clock tree. The commit
is the one whose files the run read. A record of each run that decided
something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - NUM_CLASSES
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1 first synthesis
     - d25249f (datapath being retimed)
     - 8
     - placement
     - +85.2
     - 0
     - not run
     - 0
     - not run
     - 10,498.6 (synthesized)
     - :doc:`001-sizing`
   * - 2 sizing sweep
     - f7afe14
     - 4, 8, 16
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 8,535.6 / 9,754.4 / 12,163.7 (synthesized)
     - :doc:`001-sizing`
   * - 3 trial placement
     - e316cd4
     - 4
     - placement
     - +94.8
     - 0
     - −0.6 (ideal clocks)
     - 0
     - not run
     - 9,029 (placed)
     - :doc:`002-trial-placement`
   * - 4 first full pass
     - ca8ea67
     - 4
     - GDS, whole sign-off
     - +43.2 (extracted)
     - 0
     - +7.7 at FF
     - 0
     - 0 router, 83 deck
     - 6,915.1 (final)
     - :doc:`003-first-full-pass`
   * - 5 grid rework, sign-off
     - 01d76cf
     - 4
     - GDS, SIGNOFF PASS
     - +40.5 (extracted)
     - 0
     - +7.7 at FF
     - 0
     - 0 router, 0 deck
     - 6,915.1 (final)
     - :doc:`004-grid-rework`
   * - 6 port registers at their pins
     - 333ce75, e8bcfaa
     - 4
     - GDS, SIGNOFF PASS
     - +44.3 (extracted)
     - 0
     - +5.8 at FF
     - 0
     - 0 router, 0 deck
     - 6,927.3 (final)
     - :doc:`005-port-registers`
   * - 7 clean checkout, ``make signoff``
     - 9cab8e1 to 53e851c
     - 4
     - GDS, SIGNOFF PASS
     - +43.8 (extracted)
     - 0
     - +4.3 at FF
     - 0
     - 0 router, 0 deck
     - 6,927.3 (final)
     - :doc:`007-clean-checkout`, :doc:`006-whole-die-drc`, :doc:`008-stall-run`
   * - 8 release 1.0
     - 53e851c
     - 4
     - ``signoff run --release`` on run 7
     - +43.8 (extracted)
     - 0
     - +4.3 at FF
     - 0
     - 0 router, 0 deck
     - 6,927.3 (final)
     - :doc:`009-release`
   * - 9 scan order and SRAM clocks, tree stage
     - 9b5be2a to c024c51
     - 4
     - clock tree, global route; one variant routed
     - +13.9 (tree stage); +60.7 (one variant, extracted)
     - 0
     - +8.7 at FF (tree stage)
     - 0
     - not run
     - not run
     - :doc:`010-scan-order`
   * - 10 release 1.1 build, clean checkout, ``make -j 3 signoff``
     - 05f1d1f to c024c51, views 111098b
     - 4
     - GDS, SIGNOFF PASS
     - +54.7 (extracted)
     - 0
     - +8.1 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`011-release-1-1`
   * - 11 release 1.1
     - 3766130
     - 4
     - ``signoff run --release`` on run 10
     - +54.7 (extracted)
     - 0
     - +8.1 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`011-release-1-1`
   * - 12 ID register as a metal-only patch, development
     - a3fdaff, d645233
     - 4
     - ECO routing, four ways; no GDS
     - not run
     - not run
     - not run
     - 0
     - 446 router markers on the reloaded base
     - 6,858.0 (base, unchanged)
     - :doc:`012-id-eco`
   * - 13 release 1.2 build, clean checkout, ``make -j 3 signoff``
     - d645233 to 17b11b8, views de1a33f
     - 4
     - GDS, SIGNOFF FAIL (electrical: slew on ``id_read_n``)
     - +55.2 (extracted)
     - 0
     - +7.6 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`013-release-1-2`
   * - 14 release 1.2 build, the clone of run 13 rebuilt from the ECO stage
     - b51da40, views fa0d47d
     - 4
     - GDS, SIGNOFF PASS
     - +53.2 (extracted)
     - 0
     - +8.5 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`013-release-1-2`
   * - 15 release 1.2
     - 3b5c072
     - 4
     - ``signoff run --release`` on run 14
     - +53.2 (extracted)
     - 0
     - +8.5 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`013-release-1-2`
   * - 16 the tree stage in four folders (release 1.1's inputs)
     - ab1570a
     - 4
     - clock tree; equal databases only with ``fixed_root.sh``
     - --
     - --
     - --
     - --
     - --
     - --
     - :doc:`014-release-1-3`
   * - 17 ECO development on release 1.1's database
     - d79cdcc to 9bbf2e0
     - 4
     - ECO routing rounds; dev sign-off failed routing and drc (corner spacing) before the rounds
     - --
     - --
     - --
     - 0
     - 10 markers on the patch after round 3
     - 6,858.0 (final)
     - :doc:`014-release-1-3`
   * - 18 base rebuilt in a fresh clone
     - d79cdcc, c6a66cd
     - 4
     - GDS of the base, SIGNOFF PASS, check_base PASS; ECO cut off by a machine stop
     - +54.7 (extracted)
     - 0
     - +8.1 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`014-release-1-3`
   * - 19 release 1.3 build on a new machine, empty ``build/``
     - f9dd2f6, views 9d72c3f
     - 4
     - base and ECO GDS, SIGNOFF PASS on both, check_base PASS
     - +54.6 (extracted, ECO)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`014-release-1-3`
   * - 20 release 1.3
     - 9d72c3f
     - 4
     - ``signoff run --release`` on both configurations of run 19
     - +54.6 (extracted, ECO)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`014-release-1-3`
   * - 21 ``make signoff`` in a fresh clone, one command
     - 34b4f06
     - 4
     - base and ECO GDS, SIGNOFF PASS on both, record and views equal to run 19's
     - +54.6 (extracted, ECO)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`014-release-1-3`
   * - 22 tree stage as an ordinary user
     - 8dd512c with the new script
     - 4
     - clock tree
     - --
     - --
     - --
     - --
     - not run
     - --
     - :doc:`015-release-1-4`
   * - 23 the gap at 1 GHz; the grade's layout
     - 7238ae2
     - 4
     - routing
     - +29.5 (extracted)
     - 0
     - -2.5 at FF
     - 0
     - 0 router
     - --
     - :doc:`015-release-1-4`
   * - 24 timing ECO
     - f09f99a
     - 4
     - timing ECO
     - +40.7 (sign-off)
     - 0
     - +10.8
     - 0
     - open net (run 26)
     - 7,014.4 (final)
     - :doc:`015-release-1-4`
   * - 25 850 MHz products rebuilt
     - 2b99b62
     - 4
     - base and ECO GDS, SIGNOFF PASS on both
     - +54.6 (extracted, ECO)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 deck
     - 6,858.0 (final)
     - :doc:`015-release-1-4`
   * - 26 grade sign-off of run 24
     - f09f99a
     - 4
     - SIGNOFF FAIL (one open net)
     - +40.7
     - 0
     - +10.8
     - 0
     - 1 open net
     - 7,014.4 (final)
     - :doc:`015-release-1-4`
   * - 27 grade rebuilt and signed off
     - 73e85bd, 94a1c4f
     - 4
     - grade GDS, SIGNOFF PASS
     - +37.6 (sign-off)
     - 0
     - +11.7 at FF
     - 0
     - 0 router, 0 deck
     - 7,014.4 (final)
     - :doc:`015-release-1-4`
   * - 28 base rebuilt on the new machine
     - 73e85bd
     - 4
     - base GDS, check_base PASS
     - --
     - --
     - --
     - 0
     - 0 router
     - --
     - :doc:`015-release-1-4`
   * - 29 grade release run
     - 94a1c4f
     - 4
     - signoff --release
     - +37.6
     - 0
     - +11.7
     - 0
     - 0
     - 7,014.4 (final)
     - :doc:`015-release-1-4`
   * - 30 CI on a clean clone, empty HOME: exit 0 in 876 s
     - 1b23f17
     - 4
     - placement (base and grade)
     - --
     - --
     - not run
     - 0
     - not run
     - --
     - :doc:`015-release-1-4`
   * - 31 base, grade and derivative routed side by side: the base's router killed for memory
     - 23a47e7
     - 4
     - detailed route (killed)
     - --
     - --
     - --
     - 0
     - --
     - --
     - :doc:`016-release-1-5`
   * - 32 grade rebuilt with the hold margin per path class unset; signoff PASS, record equal
     - 23a47e7
     - 4
     - signoff (no --record)
     - +37.6
     - 0
     - +11.7
     - 0
     - 0 router
     - 7,014.4 (final)
     - :doc:`016-release-1-5`
   * - 33 derivative sized and placed
     - 0b82059
     - 8
     - placement
     - +75.6
     - 0
     - not run
     - 0
     - not run
     - 7,913.0 (floorplan)
     - :doc:`016-release-1-5`
   * - 34 derivative routed, timing ECO per path class, signoff PASS
     - b96426e
     - 8
     - signoff --record
     - +45.5
     - 0
     - +9.4
     - 0
     - 0 router
     - 8,136.1 (final)
     - :doc:`016-release-1-5`
   * - 35 derivative bench at eight classes
     - 0b82059
     - 8
     - bench
     - --
     - --
     - not run
     - --
     - --
     - --
     - :doc:`016-release-1-5`
   * - 36 CI on a clean clone, empty HOME: exit 0 in 552 s
     - b96426e
     - 4, 8
     - placement (base, grade, derivative)
     - --
     - --
     - not run
     - 0
     - not run
     - --
     - :doc:`016-release-1-5`
   * - 37 base rebuilt, check_base PASS
     - b96426e
     - 4
     - base GDS
     - --
     - --
     - --
     - 0
     - 0 router
     - --
     - :doc:`016-release-1-5`
   * - 38 derivative --release PASS; ECO product rebuilt on run 37's base, signoff PASS, record unchanged
     - 7e0d838
     - 8, 4
     - signoff --release (derivative), signoff --record (ECO)
     - +45.5, +54.6
     - 0
     - +9.4, +8.0
     - 0
     - 0 router
     - --
     - :doc:`016-release-1-5`
   * - 39 CI with the exact port-register count; fe_valid copies folded in the base's placed database
     - 9fd9325
     - 4, 4, 8
     - placement (base, grade, derivative)
     - --
     - --
     - not run
     - 0
     - not run
     - --
     - :doc:`017-port-register-count`
   * - 40 CI on a clean clone, 149 port registers in each product
     - e655320
     - 4, 4, 8
     - placement (base, grade, derivative)
     - --
     - --
     - not run
     - 0
     - not run
     - --
     - :doc:`017-port-register-count`
