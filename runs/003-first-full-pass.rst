Run 4: first full pass to GDS and a whole sign-off run
======================================================

``make final`` at commit ca8ea67 (NUM_CLASSES 4), then ``signoff run
signoff/pewter_vd.toml -j 8`` on its database, netlist and GDS. Stage times
at 4 threads (8 for detailed routing): placement 146 s, scan 19 s, clock
tree 446 s, routing 2,489 s (detailed routing about 35 minutes, 18 GB peak),
final 42 s, GDS 16 s. The sign-off run took about 18 minutes.

Two faults of the flow were found and fixed on the way. The west and east
M4 pins were drawn across four tracks, so the router found no access point
on any of the 48 pins (DRT-0074); they now run along their track. Reading
the SDC again after the clock tree crashed OpenSTA when ``set_load`` reached
the supply ports, so the loads now name the inputs and outputs only. After
global routing ``scan_en``, left by placement as a serial chain of 16 to 19
buffers (870 ps), failed setup by 171 ps at SS in the flow's SDC; it is now
a three-level tree of about 340 ps.

==============================  ==================  =================
figure                          after clock tree    routed, extracted
==============================  ==================  =================
setup WNS at SS (func)          +40.2 ps            +43.2 ps
hold WNS at FF (func)           +9.1 ps             +7.7 ps
clk mean insertion at SS        242 ps              218 ps
aclk mean insertion at SS       250 ps              243 ps
port-register skew              30.7 ps             27.5 ps
==============================  ==================  =================

Routing: no global-route overflow, detailed routing converged from 13,306
markers to 0 in five iterations, 269,280 um of wire and 557,920 vias, signals
on M2 to M7. There are 1,531 hold buffers, most on the scan-in and
scan-enable paths, whose minimum input delay is 0.

Sign-off verdict: SIGNOFF FAIL. Every timing, function, logic, placement and
routing check passed at SS, TT and FF in ``func`` and ``shift``. What failed:

- drc: 71 markers of M6.W.2 (M6 at most 0.64 um tall) and 12 of V7.M7.EN.1
  (V7 enclosure by M7), all at the via stacks where the 0.12 um M5 straps
  meet the 1.6 um M8 straps. The deck ran on 38 of the die's 187 windows.
- ir: 2.41% (15.2 mV) on VDD against 2%, worst at traceback bank 2 in the
  south-east corner, with the grid fed over its 7 M9 straps.
- structure: bit 0 of both AXI responses is constant and address bits 1:0
  are unread, both by the interface's definition; they are now listed under
  ``[[allow]]`` with their reasons.
- record: no ``runs/signoff.csv`` yet.

The remaining rows failed only because the pending list still named them.

Not run here: the hand-off views (LEF, Liberty, SPEF), and a check of the
valid copies' placement, two of which stand near x = 142 um, far from the
``fe_valid`` pin, although the port-register skew passes.
