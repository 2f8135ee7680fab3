Pewter-VD integration
=====================

Pewter-VD is delivered as the hard macro ``pewter_vd``, a flat ASAP7 block
that contains its six ``fakeram7_256x32`` macros. The SoC places two
instances, one per actuator. Each instance has its own clock, reset, AXI4-Lite,
scan and supply pins. Every figure below names the run it was measured in, as
listed in the Pewter-VD runs table, and coordinates are in um from the lower
left corner of the outline in R0.

Outline and pins
----------------

=====================  =====================================================  ======
item                   value                                                  run
=====================  =====================================================  ======
outline                164.43 by 109.62 um                                    10
core                   157.95 by 105.30 um, origin at (3.24, 2.16)            10
signal pins            167, on M4 (west and east) and M5 (north and south)    10
supply pins            ``VDD`` and ``VSS``, 14 straps each, on M9             10
signal routing         M2 to M7 (185 um of it on M7)                          10
=====================  =====================================================  ======

Pin shapes are 0.024 um wide and 0.192 um deep, on the 0.048 um tracks of
their layer.

=====  =====  ====================  ==================================================================
edge   layer  span                  pins in order (south to north, west to east)
=====  =====  ====================  ==================================================================
west   M4     y = 24.83 to 84.83    ``le_baseline``, ``le_gain``, ``le_timing``, ``le_valid``,
                                    ``fe_sample0``, ``fe_valid``, ``fe_sample1``, ``pd_decision``,
                                    ``pd_valid``
east   M4     y = 53.82 to 55.79    ``fd_data[0]``, ``fd_data[1]``, ``fd_valid``
north  M5     x = 12.20 to 152.22   write channels and ``aresetn``, then ``aclk`` at x = 82.24, then
                                    the read channels
south  M5     x = 68.22 to 94.24    ``rst_n``, ``scan_en``, ``scan_in[7:0]``, then ``clk`` at
                                    x = 82.24, then ``scan_out[7:0]``
=====  =====  ====================  ==================================================================

Orientation
~~~~~~~~~~~

The instance may be placed in R0, MX, MY or R180. A rotation by 90 degrees is
not allowed, because ASAP7 gates and cell rows run in one direction only and
the edge pins would lie on layers that run along their edge (M4 is horizontal,
M5 vertical). MY puts the front-end pins on the east edge and the ``fd_`` pins
on the west, and MX puts the AXI pins on the south edge and the clock, reset
and scan pins on the north.

The M9 supply pins span the core height and are centred on the outline in y,
so MX maps every strap onto itself and R0 and MX share one supply pattern. MY
and R180 mirror the pattern in x, which moves the straps and puts ``VDD`` west
of ``VSS`` in each pair (see Supply). The outline is not a whole number of
0.048 um tracks in either direction, so a mirrored instance needs its own
placement offset to bring its pins onto the SoC's M4 and M5 tracks. Mirroring
changes no figure of the block itself. The block was signed off in R0.

Halo and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs M1 to M9, and the LVTN and LVTP implant layers, over
the whole outline, so the SoC can route over the block only on the Pad layer.
M8 and M9 carry only the supply mesh inside the block, but no abstract with
routing channels on them has been written.

Every shape of the block lies inside its outline, and its cells stand at least
3.24 um (west and east) and 2.16 um (north and south) inside it, so the block
needs no halo for its own rules. The SoC should keep its cells clear of the
pin spans so that its router reaches each pin on the pin's layer. No width has
been chosen or checked for that keep-out.

Supply
------

The block is fed only through its M9 pins. M1 and M2 rails follow the cell
rows, vertical M5 straps join them and reach the SRAMs' M4 supply pins, and a
mesh of horizontal M8 and vertical M9 straps spreads the supply over the die.

=====  ======  =====  ========================================================  ===========
layer  width   pitch  strap centre lines (k counts the pairs)                   use
=====  ======  =====  ========================================================  ===========
M5     0.12    5.4    vertical, over the core, 2.7 um pitch over the SRAMs      internal
M8     1.6     10.8   ``VSS`` y = 6.16 + 10.8 k, ``VDD`` y = 9.36 + 10.8 k,     internal
                      k = 0 to 9
M9     1.6     10.8   ``VSS`` x = 12.64 + 10.8 k, ``VDD`` x = 15.84 + 10.8 k,   pins
                      k = 0 to 13, from y = 2.151 to 107.469
=====  ======  =====  ========================================================  ===========

The straps of a pair are 1.6 um apart. ``flow/floorplan.tcl`` sets the offsets
from the core origin (M8 4.0 um, M9 9.4 um), and the M9 offset puts a supply
pair over the east traceback column. In MY and R180 the M9 centre lines move
to ``VDD`` x = 8.19 + 10.8 k and ``VSS`` x = 11.39 + 10.8 k.

The SoC grid connects to all 28 M9 straps, either with its own M9 straps laid
exactly over them or with Pad straps crossing them through V9 vias.

IR drop
~~~~~~~

The static drop was analysed at SS (0.63 V) with the cells at the activity of
the workload run and each SRAM taken at 1.0 mW. On that run the block draws
39.44 mW at SS (run 19). Power and drop are estimates (see Estimates).

=====  ================  ======================  ======
rail   drop              worst point             run
=====  ================  ======================  ======
VDD    0.78% (4.91 mV)   (27.3, 8.4)             19
VSS    0.98% (6.17 mV)   (27.3, 8.1)             19
=====  ================  ======================  ======

Run 4, with M8 and M9 at a 21.6 um pitch, had 2.41% on ``VDD``.

The sign-off configuration names no supply source, so the analysis held each
of the 14 M9 straps of a rail at the ideal supply along its whole length. The
0.98% therefore holds only for an SoC grid that feeds every strap along
its length. A sparser feed makes the block's own drop larger and must be
analysed at the SoC level with the block's layout.

In a hierarchy the drops of the levels add, so the 2% limit is shared out
between them. The block was signed off against the whole 2%. If the block
keeps its measured 0.98%, the SoC grid may drop at most 1.02% from
its supply to the block's M9 pins.

Clocks
------

``clk`` (1,176 ps) and ``aclk`` (2,352 ps in the constraints, 2,353 ps
allowed) come from one source at exactly 2:1, and the SoC delivers ``aclk``
divided, rising with every second ``clk`` edge. The block was signed off with
both pins rising together and with 35 ps setup and 8 ps hold uncertainty. An
offset between the two pins is not covered by that sign-off.

Port budgets count from the mean clock arrival at the registers. The front end
and the sync-mark and ECC block exchange data with the block every cycle
without synchronizers, so the SoC must clock its registers on those paths at
the ``clk`` pin's arrival plus the block's mean, at every corner, and its AXI
master likewise for ``aclk``. The cap is 350 ps on both clocks.

=====  ======  ===================  ==========================  ======
clock  corner  mean insertion (ps)  port registers from mean    run
=====  ======  ===================  ==========================  ======
clk    SS      216.0                22.5 ps                     19
clk    TT      160.9                17.3 ps                     19
clk    FF      129.7                14.4 ps                     19
aclk   SS      239.2                8.1 ps                      19
aclk   TT      176.3                6.9 ps                      19
aclk   FF      139.8                6.4 ps                      19
=====  ======  ===================  ==========================  ======

Arrivals are taken midway between the early and late arrival with the 5%
derates, over the flip-flops of each clock (SRAMs and clock gates excluded).
At SS the latest ``clk`` register is at 238.9 ps and the latest
``aclk`` register at 247.5 ps on the same midway measure, and
257.6 ps and 265.3 ps as late arrivals with the derate (the
project's clock-tree check, run 19). Port registers must lie within 30 ps
of the mean. In the shift mode, where every register counts as a port
register, the largest distance is 22.8 ps. The means and port-register
distances come from the sign-off clocks check of run 19. The clock report
in ``runs/reports/cts_clocks.txt`` (run 10) is taken before routing, with
placement-estimated wires, and reads higher.

SRAM clocks
~~~~~~~~~~~

The six SRAMs are clocked ahead of the flip-flops, from a branch near the
top of the ``clk`` tree, because their 50 ps hold time sets their inputs'
hold while their reads have hundreds of picoseconds of setup slack. Their
clock pins arrive 142.8 to 160.8 ps at SS and 91.8 to 108.8 ps at FF (run 10), against the
flip-flops' means in the table above. Paths into an SRAM input have at least
20 ps of hold slack at FF by the flow's constraints; the worst is
+26.8 ps (run 19).

Port timing
-----------

Every port has a register within 10 um of its pin (5.29 um at most, run
10), except ``s_axi_bready`` and ``s_axi_rready`` (see the Ports section of the
Pewter-VD interface document).
The budgets below are the part of the cycle given to the SoC, from
``constraints/func.sdc``, and they count from a clock edge taken at the
block's mean arrival. An input must be stable at the pin from its budget after
such an edge until the next one. An output is stable at the pin from its
budget before such an edge until that edge. Minimum delays are 0 on every
port.

=======================================  =====  =========  =========
ports                                    clock  input      output
=======================================  =====  =========  =========
``fe_*``, ``rst_n``                      clk    470 ps
``pd_*``, ``le_*``                       clk               529 ps
``fd_*``                                 clk               470 ps
``s_axi_*``, ``aresetn``                 aclk   1,176 ps   1,176 ps
``scan_in[6:0]``, ``scan_out[6:0]``      clk    470 ps     470 ps
``scan_in[7]``, ``scan_out[7]``          aclk   470 ps     470 ps
``scan_en``                              clk    held at 0
=======================================  =====  =========  =========

On this side of the boundary the block met timing at every corner in both
modes, with +54.6 ps setup at SS and +8.0 ps hold at FF over all paths
(run 19).

For the SoC's own timing the Liberty views take the place of these budgets.
``make views`` writes them at SS and FF, one OpenROAD session per corner, from
the routed database with that corner's SPEF, the ``func`` constraints and
propagated clocks. Their arcs count from the clock pin and include the block's
tree, which ``clk`` and ``aclk`` carry as minimum and maximum clock tree
paths. The clock ports have no driving cell in the model, so the SoC times its
own driver and wire to them. Input setup and hold are single values at the
slew of the constraints' ``BUFx4_ASAP7_75t_L`` driver, and output delays are
tables over load. The model has no arc on ``scan_en`` and no shift mode.

Reset and start-up
------------------

``rst_n`` (``clk``) and ``aresetn`` (``aclk``) are active low, synchronous
and registered at their pins, and must arrive synchronized to their own clock.
Each must be held low for at least 4 cycles of its running clock, and each
acts on its own domain alone.

===========  =======================================  =========================================
reset        resets                                   keeps running
===========  =======================================  =========================================
``rst_n``    the detector, including fill, traceback  register file and AXI port, transfers
             counters and the ``DELAY`` it uses       continue
``aresetn``  register file and AXI port, a transfer   the detector, which takes the reset
             in progress is abandoned                 targets and coefficients
===========  =======================================  =========================================

The Resets section of the Pewter-VD interface document gives edge by edge what
each port shows and when it accepts a transfer again. ``DELAY`` is taken
only at the end of ``rst_n``, at the edge that section gives, so a start-up
that sets it releases ``aresetn`` first, writes ``DELAY``, the targets and
the coefficients, and then releases ``rst_n``. Pairs are accepted from the second ``clk`` edge after the edge
that samples ``rst_n`` high. SRAM contents need no initialization, because every
stage after the delay line holds its reset value until real data reaches it.
In the four-state reset run no control output was unknown after reset (run 10).

Register access
---------------

The register map, reset values and access rules are in the Registers and
AXI4-Lite timing sections of the Pewter-VD interface document, and a write's
effect on traffic in its Configuration during traffic section. The slave
decodes ``s_axi_awaddr[7:0]`` and ``s_axi_araddr[7:0]``, so each instance needs
a 256-byte window of its own. The macro is built with NUM_CLASSES 4:

=========  ============  ==========  ================================================
offset     register      access      reset or value
=========  ============  ==========  ================================================
``0x00``   ``PTARGET``   read/write  ``0x0018_3018``
``0x04``   ``FTARGET0``  read/write  ``0x1820_1808``
``0x08``   ``FTARGET1``  read/write  ``0x0000_0008``
``0x0C``   ``DELAY``     read/write  ``0x0000_0100``
``0x10``   ``COEF0``     read/write  0
``0x14``   ``COEF1``     read/write  0
``0x18``   ``COEF2``     read/write  0
``0x1C``   ``COEF3``     read/write  0
``0xFC``   ``ID``        read-only   ``0x5644_0413`` (block code, NUM_CLASSES, 1.3)
=========  ============  ==========  ================================================

Every other offset answers SLVERR, and so does a write to ``ID``. The low
byte of ``ID`` is the layout revision, ``0x13`` in release 1.3, ``0x14``
in the 1 GHz grade (``0x5644_0414``) and ``0x15`` in the eight-class
derivative (``0x5644_0815``, with ``COEF4`` to ``COEF7`` at ``0x20`` to
``0x2C``), and software can tell the detector's build from it.

Scan
----

Every flip-flop is an ASAP7 scan flip-flop on one of eight chains, seven on
``clk`` and one on ``aclk``. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]``. The SDFH cell has only an inverted output, so a chain with an
odd number of flip-flops inverts.

======  ======  ==================  ===================  ===========  =======  ======
chain   clock   in                  out                  flip-flops   inverts  run
======  ======  ==================  ===================  ===========  =======  ======
0 to 3  clk     ``scan_in[3:0]``    ``scan_out[3:0]``    501 each     yes      10
4 to 6  clk     ``scan_in[6:4]``    ``scan_out[6:4]``    502 each     no       10
7       aclk    ``scan_in[7]``      ``scan_out[7]``      265          yes      10
======  ======  ==================  ===================  ===========  =======  ======

The shift mode (``constraints/shift.sdc``) runs ``clk`` and ``aclk`` from the
tester at 10 ns (100 MHz) with aligned edges, so ``aclk`` is not divided
while shifting. ``scan_en`` is timed against ``clk`` with 3,000 ps maximum
and 0 minimum input delay. The scan ports and every functional port have
2,000 ps in and out. Shift timing was met with +6.39 ns setup at SS (run 10),
and a shift through all eight chains of the routed netlist passed (run 10).

The chains are stitched after placement and stitched again from the clock
tree before timing repair: the flip-flops of one leaf buffer or clock gate
follow each other, and a chain passes from group to group in falling order
of clock arrival at FF, so that most hops run from a later clock to an
earlier one and need no hold buffer. Scan hops hold 91 hold buffers
(run 10; 885 in release 1.0). The order of every chain, flip-flop by
flip-flop, is in the clock-tree stage's chain report
(``build/flow/reports/4_scan_chains.txt``), with a summary in
``runs/reports/scan_chains.txt``.

``scan_en`` drives every scan enable and every clock gate's test enable
through a three-level buffer tree of about 340 ps (run 4). While it is high
the SRAMs' chip enables are held low. The SRAMs are on no chain and have no
test logic of their own. In the ``func`` mode ``scan_en`` must be held at 0.

Views
-----

``make LAYOUT=eco views`` writes the hand-off views to ``build/eco/views/``
from the release's final database (the patched layout), one OpenROAD session
per corner and mode. The
abstract and the two Liberty models are also committed under ``views/``,
and the sign-off run holds them equal to the ones just built. With
``LAYOUT=base``, the default, the same target writes the views of the frozen
design to ``build/flow/views/``. Its abstract and Liberty models, those of
release 1.1, are committed under ``views/base/``, and the frozen design's
sign-off holds them equal in the same way.

==========  ======================================================  =================================================
view        files                                                   source
==========  ======================================================  =================================================
abstract    ``pewter_vd.lef``                                       ``write_abstract_lef -bloat_occupied_layers``
Liberty     ``pewter_vd_SS.lib``, ``pewter_vd_FF.lib``              ``write_timing_model``, one session per corner
netlist     ``pewter_vd.v``                                         ``write_verilog`` of the final database
GDS         ``pewter_vd.gds``                                       the streamed layout
SPEF        ``pewter_vd_SS.spef``, ``pewter_vd_FF.spef``            the flow's extraction
SDC, func   ``pewter_vd_func_SS.sdc``, ``pewter_vd_func_FF.sdc``    ``constraints/func.sdc``, port delays as numbers
SDC, shift  ``pewter_vd_shift_SS.sdc``, ``pewter_vd_shift_FF.sdc``  ``constraints/shift.sdc``, port delays as numbers
==========  ======================================================  =================================================


The constraints of the repository count the port delays from the mean
clock arrival at the port registers, which only a session holding the
block's layout can compute. The hand-off SDC for each mode and corner gives
them as plain numbers against the clock ports instead: the corner's late
arrival at the reference register is added to each maximum delay, and the
early arrival to each minimum delay. It sources nothing and names no
internal pin. The clock ports have no driving cell in the Liberty models or
the hand-off SDC, because the SoC's tree drives them.

ASAP7 has one extraction rule set, so the SS and FF SPEF carry the same
parasitics. The GDS holds the six ``fakeram7_256x32`` instances as empty
cells, because the platform has no layout for them.

1 GHz speed grade
-----------------

The grade ``pewter_vd_1g`` is the same macro, ``pewter_vd``, with release
1.3's function, laid out again to close at 1 GHz. Its outline, pins, pin
order and pin shapes, and its supply straps on M9, equal the 850 MHz
macro's, so it drops into the same place in the SoC floorplan: the grade's
abstract (``views/1g/pewter_vd.lef``) differs from
``views/base/pewter_vd.lef`` only inside the outline (``make GRADE=1g
check_footprint``, run 27). Everything in the sections above holds for the
grade but the figures and the differences below.

=====================  ==================================================  ======
item                   1 GHz grade                                         run
=====================  ==================================================  ======
``clk``                1,000 ps, 35 ps setup and 8 ps hold uncertainty     --
``aclk``               2,000 ps, same source at 2:1, edge-aligned          --
``ID``                 ``0x5644_0414`` (layout revision ``0x14``)          --
power at SS            45.34 mW on the workload run                        27
IR drop, worst rail    1.47% (9.2 mV)                                      27
hold at FF             +33.3 ps on SRAM input pins, +11.7 ps               27
                       elsewhere
views                  ``views/1g/`` (``make GRADE=1g views``)             27
=====================  ==================================================  ======

The port budgets are the 850 MHz product's in picoseconds, so the SoC's
side of each port keeps the same time at 1 GHz and the block's side has
less: ``fe_*`` and ``rst_n`` 470 ps in, ``pd_*`` and ``le_*`` 529 ps out,
``fd_*`` 470 ps out, and the AXI4-Lite ports and ``aresetn`` 1,176 ps of
the 2,000 ps ``aclk`` period in both directions. The scan ports keep 470 ps
in ``func``, and shift runs at 100 MHz as before.

=====  ======  ===================  ====================  ===================  ===
clock  corner  mean insertion (ps)  flip-flops (ps)       latest derated (ps)  run
=====  ======  ===================  ====================  ===================  ===
clk    SS      226.0                204.5 to 247.9        267.1                27
clk    TT      167.6                151.1 to 184.7        199.1                27
clk    FF      134.7                121.1 to 152.7        164.1                27
aclk   SS      246.0                234.9 to 256.4        274.9                27
aclk   TT      181.4                172.8 to 191.3        204.8                27
aclk   FF      143.9                136.8 to 153.9        164.6                27
=====  ======  ===================  ====================  ===================  ===

Means and ranges are taken midway between the early and late arrival over
each clock's flip-flops, the latest with derates at any register or macro
clock pin (``make GRADE=1g check_clock_tree``). The grade's tree is its own,
so the SoC clocks its registers on the port paths at the grade's means, not
the 850 MHz macro's; the hand-off SDC of ``build/flow_1g/views`` gives the
port delays with the grade's insertion folded in. Port-register skew is
21.9 ps (sign-off's clocks check).

Eight-class derivative
----------------------

The derivative ``pewter_vd_c8`` is the macro with eight pattern classes,
release 1.3's function and 850 MHz. It keeps the cell name ``pewter_vd``,
the ports, the pins' edges, layers and order, the clocks, the constraints
and the port budgets of the 850 MHz macro, so everything in the sections
above holds for it but the figures below. It is an alternative to the
four-class macro and is not meant to sit in one library with it. Its
abstract differs from the macro's in the outline and in the pins' places
along each edge (``make DERIVATIVE=c8 check_pins``, run 34).

=====================  ==================================================  ======
item                   eight-class derivative                              run
=====================  ==================================================  ======
outline                175.77 by 117.18 um (20,596.7 um2)                  34
core                   169.29 by 112.86 um, origin at (3.24, 2.16)         34
``ID``                 ``0x5644_0815`` (P = 8, layout revision ``0x15``)   --
coefficients           ``COEF0`` to ``COEF7`` at ``0x10`` to ``0x2C``      --
power at SS            42.61 mW on the workload run                        34
IR drop, worst rail    0.78% (4.94 mV) on ``VDD``, 0.69% on ``VSS``        34
hold at FF             +25.5 ps on SRAM input pins, +9.4 ps elsewhere      34
views                  ``views/c8/`` (``make DERIVATIVE=c8 views``)        34
=====================  ==================================================  ======

=====  =====  ====================  ==================================================================
edge   layer  span                  pins in order (as on the macro)
=====  =====  ====================  ==================================================================
west   M4     y = 28.57 to 88.57    ``le_baseline`` first, ``pd_valid`` last
east   M4     y = 57.61 to 59.58    ``fd_data[0]``, ``fd_data[1]``, ``fd_valid``
north  M5     x = 17.87 to 157.88   write channels and ``aresetn``, ``aclk`` at x = 87.90, read
                                    channels
south  M5     x = 73.88 to 99.90    ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``clk`` at x = 87.90,
                                    ``scan_out[7:0]``
=====  =====  ====================  ==================================================================

The supply mesh has the macro's layers, widths and pitch, with one more M9
pair: ``VSS`` at x = 12.64 + 10.8 k and ``VDD`` at x = 15.84 + 10.8 k,
k = 0 to 14, from y = 2.151 to 115.029, all 30 on M9 as pins. The M8
straps lie at ``VSS`` y = 6.16 + 10.8 k and ``VDD`` y = 9.36 + 10.8 k,
k = 0 to 9. The drop was analysed as for the macro, every M9 strap held at
the ideal supply and each SRAM at 1.0 mW.

=====  ======  ===================  ====================  ===================  ===
clock  corner  mean insertion (ps)  flip-flops (ps)       latest derated (ps)  run
=====  ======  ===================  ====================  ===================  ===
clk    SS      226.9                208.6 to 249.4        268.9                34
clk    TT      169.1                154.5 to 184.9        198.9                34
clk    FF      136.1                123.5 to 148.2        159.0                34
aclk   SS      248.9                234.8 to 261.3        279.4                34
aclk   TT      183.7                172.7 to 193.7        206.7                34
aclk   FF      146.0                136.7 to 154.8        164.9                34
=====  ======  ===================  ====================  ===================  ===

Port-register skew is 22.5 ps (sign-off's clocks check), and the hand-off
SDC of ``build/flow_c8/views`` gives the port delays with the derivative's
insertion folded in.

Estimates
---------

``fakeram7_256x32`` has a single typical Liberty view, which the flow and
sign-off use at SS, TT and FF alike, and the constraints give it a 10% derate,
twice that of the other cells. The setup and hold margins of paths into and
out of the six macros rest on it and are estimates, as are the power and the
IR drop. No port path passes through a macro, so the port budgets, the
insertion delays and the Liberty arcs of the block do not rest on that view.

Known weaknesses
----------------

- The SRAM's timing view is typical-only. Paths into its inputs keep at
  least 20 ps of hold slack at FF for that (+26.8 ps at worst, run
  19), but that margin and the 10% derate stand in for corners that the
  view lacks.
  Every minimum input delay is 0, so an input that changes before the
  block's mean clock arrival eats directly into its hold margin.
- There are 680 hold buffers (run 10), 176 of them behind the input ports,
  whose minimum input delay is 0.
- The ``aclk`` tree arrives later than the ``clk`` tree (23.2 ps at
  SS in the insertion table), so the SoC has a different target for each
  clock.
- The whole-die DRC of the block does not judge ACTIVE.LUP.1, whose 30 um
  reach exceeds the 1 um margin of its windows. The sign-off command's tap
  distance check passes, and the SoC's full-chip deck is the first to judge
  the rule over the whole block.
- Every build rebuilds release 1.1's layout by the full flow before the
  patch is applied. OpenROAD's mirroring step in the clock-tree stage breaks
  ties by the process's memory layout, which the checkout's path shifted.
  From the same inputs, the stage gave different databases in two folders
  whose paths differed in length. The flow's tools therefore run in a private mount
  namespace that shows the project at one fixed folder
  (``flow/fixed_root.sh``), and the same two folders then gave byte-equal
  databases, equal to release 1.1's of run 10. Running them so needs root
  or a machine that allows unprivileged user namespaces. The committed
  views are those of run 19.
- ``make check_base`` compares the rebuilt layout with figures taken from
  release 1.1's routed database: every cell with its master, place and
  orientation, fill included, as checksums over 64 buckets, and the shapes
  of each metal and via layer as one checksum a layer. It failed as it
  should on a copy with one cell flipped (one bucket reported) and on one
  with one M6 segment moved (``wire.M6`` reported).
- Release 1.3 changes metal only. The 68 nets of the patch, and the two
  held nets that the probe pass names (``_051033_`` and ``_052468_``, which
  run over pins of spare group ``3_3``), are routed again on M2 to M5, so
  70 nets and the masks of M1 to M5 and V1 to V4 differ from release 1.1
  (run 19). One rewired net, ``_030854_``, loses its whole release 1.1
  route, which led only to the sink that the patch takes away and held an
  M6 segment and two V5 vias, so V5 and M6 differ by that deletion: 11
  masks change, and no shape is added on V5 or above. V6 to V8,
  M7 to M9 and the wiring of every other net are those of release 1.1.
