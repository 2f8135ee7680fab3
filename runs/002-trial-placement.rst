Run 3: trial placement at 850 MHz
=================================

``make place`` at commit e316cd4, NUM_CLASSES 4, 4 threads: synthesis 87 s,
floorplan 8 s, placement 164 s.

The floorplan is sized from the synthesized netlist for 53% by the plan's
definition (cell area entering global placement, scan flip-flops, clock gates
and taps included, plus the six macros, over the core):

=================================  ===============================
die                                164.43 x 109.62 um (1.5:1)
core                               157.95 x 105.30 um
standard cells at floorplan        6,664.5 um2
taps                               82.4 um2
macros                             2,106.7 um2
utilization at floorplan           53.23%
scan flip-flops                    3,775
utilization after placement        54%
=================================  ===============================

Placed timing at SS with ideal clocks is met with margin: WNS +94.8 ps and
TNS 0 against the target of −59 ps, so no RTL path needed fixing. The
worst paths run inside the preliminary detector, from its path-metric
registers through the best-state compare into ``pd_decision``. Global
routing found no overflow (330,508 um of wire). Hold was not repaired at
this stage; with ideal clocks the worst hold slack was −0.6 ps on input
ports.

The layout, density and congestion pictures are in ``figures/``. Not run:
the clock tree, hold repair at FF, routing and any sign-off check beyond
``signoff run --early`` (lock, placement taps, sdc, constrained and
exceptions passed on the earlier NUM_CLASSES 8 database).
