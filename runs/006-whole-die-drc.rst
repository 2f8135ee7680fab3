Whole-die DRC
=============

The sign-off command runs the platform's KLayout deck on a fifth of the
die's 10 um windows (38 of 187), and run 4 had M8 markers that its sample
missed. ``make drc`` now runs the same deck, unchanged, on every part of the
final GDS and counts the markers by rule in ``build/flow/drc/summary.txt``.

Method
------

The deck run on the whole die at once, in its own hierarchical mode, had not
finished its front-end rules after 40 minutes (it stood at GATE.S.2, line
186 of 561, with 10 GB in use) and was stopped. ``scripts/drc_whole_die.py``
therefore cuts the die into 40 windows of about 20 um (8 by 5), clips each
with a 1 um margin, flattens it so that every marker comes back in die
coordinates, and runs the deck on each window in its own KLayout process. A
marker counts in the window whose core holds its centre, so every place is
judged once and the clipped edges in the margins are never judged. The
stage fails when a window's deck ends without its report, and when the
windows' reports do not hold the same rules. Every window reported all 258
rules.

One rule looks further than the margin. ACTIVE.LUP.1 sizes each device by
30 um to look for a tap in the same well, so a window that clips away the
nearest tap reports a marker. Its markers are listed as not judged. In every
run they are the same four, two at (71.94, 32.90) um and two at (71.94,
76.70) um. In the row at y = 32.9 um the taps stand at x = 33.59 and 83.48
um, so the nearest is 11.5 um away, just outside the window's clip at 83.22
um. Two attempts to judge the rule over the whole die, with a run-time deck
holding only the layer inputs and the two ACTIVE.LUP.1 lines, in the hierarchical mode
and in flat 40 um tiles with 31 um borders, had not passed the rule's first
step after an hour and were stopped, and a single window with a 31 um margin
ran out of memory. The rule therefore stays unjudged by the deck. The
sign-off command's placement check, which holds every cell within 30 um of a
tap along both of its wells, passed on every run. It covers the same hazard
but is not the same rule.

Results
-------

Every other rule with markers is one that stock blocks break too: the cells'
own shapes and their abutment (GATE, LIG, V0, V1.S.4, M1.S.2, M1.S.6), wire
spacing rules that the technology LEF does not give the router (M4.S.3 to
M5.S.5), and the via arrays of the platform's supply grid under wide straps
(V2.M3.AUX.2 to V7.M8.AUX.2). None of run 4's M6.W.2, V7.M7.EN.1, M8.S.6 or
M8.S.8 markers is left. There is nothing beyond a stock block's classes to
fix.

=====================  ========  ========  ========
rule                      run 5     run 6     run 7
=====================  ========  ========  ========
``ACTIVE.LUP.1``              4         4         4  not judged
``GATE.ACTIVE.S.4``          23        23        23
``GATE.S.1``                  0        11        11
``LIG.LISD.S.7``            240       240       240
``LIG.S.4-5``             3,775     3,775     3,775
``M1.S.2``                4,569     4,573     4,568
``M1.S.6``                  303       293       301
``M4.S.3``                   38        31        28
``M4.S.4``                   10        11        12
``M4.S.5``                  806       830       758
``M5.S.5``                   38        56        62
``V0.S.1``                  173       173       173
``V1.S.4``                  864       820       822
``V2.M3.AUX.2``           9,612     9,612     9,612
``V4.M5.AUX.2``          23,184    23,184    23,184
``V5.M6.AUX.2``           6,777     6,693     6,700
``V7.M8.AUX.2``           5,224     5,224     5,224
all                      55,640    55,553    55,497
=====================  ========  ========  ========

Run 5's GDS took 32 min 39 s with six windows at a time, run 6's 2,965 s
with three, and run 7's, within ``make signoff``, 2,007 s with five. The
eleven GATE.S.1 markers of runs 6 and 7 stand in one column at x = 128.39
um, y = 54.8 to 55.1 um, at the edge of the west halo of the inner traceback
column, in the gap between its two banks. The deck reads the SRAMs as the
empty cells of the GDS, so nothing inside a macro is checked.
