Pewter-VD interface
===================

This document gives every port and register of ``pewter_vd`` and what is
seen at them, cycle by cycle. Cycle *c* is the ``clk`` cycle that begins at
``clk`` edge *c*. Inputs driven in cycle *c* are sampled at edge *c* + 1. An
output register loaded at edge *E* is seen in cycle *E*. ``aclk`` rises with
every even ``clk`` edge.

Ports
-----

=========================  =====  ========  ======  =====================================================
port                       dir    clock     edge    function
=========================  =====  ========  ======  =====================================================
``fe_sample0[7:0]``        in     clk       west    earlier sample of the pair, two's complement
``fe_sample1[7:0]``        in     clk       west    later sample of the pair
``fe_valid``               in     clk       west    the pair is valid in this cycle
``pd_decision[1:0]``       out    clk       west    early decisions, bit 0 for ``fe_sample0``
``pd_valid``               out    clk       west    ``pd_decision`` holds a new pair in this cycle
``le_timing[7:0]``         out    clk       west    timing error, two's complement
``le_gain[7:0]``           out    clk       west    gain error
``le_baseline[7:0]``       out    clk       west    baseline error
``le_valid``               out    clk       west    the ``le_`` outputs hold a new pair in this cycle
``fd_data[1:0]``           out    clk       east    final decisions, bit 0 for the earlier sample
``fd_valid``               out    clk       east    ``fd_data`` holds a new pair in this cycle
``aclk``                   in               north   register clock, 425 MHz
``aresetn``                in     aclk      north   register-file reset, active low, synchronous
``s_axi_awaddr[7:0]``      in     aclk      north   write address (byte address)
``s_axi_awvalid``          in     aclk      north
``s_axi_awready``          out    aclk      north
``s_axi_wdata[31:0]``      in     aclk      north
``s_axi_wstrb[3:0]``       in     aclk      north   byte enables
``s_axi_wvalid``           in     aclk      north
``s_axi_wready``           out    aclk      north
``s_axi_bresp[1:0]``       out    aclk      north   OKAY (0) or SLVERR (2)
``s_axi_bvalid``           out    aclk      north
``s_axi_bready``           in     aclk      north
``s_axi_araddr[7:0]``      in     aclk      north   read address (byte address)
``s_axi_arvalid``          in     aclk      north
``s_axi_arready``          out    aclk      north
``s_axi_rdata[31:0]``      out    aclk      north
``s_axi_rresp[1:0]``       out    aclk      north   OKAY (0) or SLVERR (2)
``s_axi_rvalid``           out    aclk      north
``s_axi_rready``           in     aclk      north
``clk``                    in               south   core clock, 850 MHz
``rst_n``                  in     clk       south   core reset, active low, synchronous
``scan_en``                in     clk       south   scan shift enable, 0 in functional mode
``scan_in[7:0]``           in     clk       south   scan chain inputs (chain 7 on ``aclk``)
``scan_out[7:0]``          out    clk       south   scan chain outputs
=========================  =====  ========  ======  =====================================================

Every input is registered next to its pin, except ``s_axi_bready`` and
``s_axi_rready``, which feed the next-state logic of the ``s_axi_bvalid`` and
``s_axi_rvalid`` port registers directly. Every output comes from a register
next to its pin. ``scan_out`` is 0 in the RTL and is driven by the chains
once they are stitched.

Detector ports
--------------

The sample port registers and ``fe_valid`` load in every cycle. A pair is
accepted when ``fe_valid`` is sampled high and the core is out of reset. The
*t*-th accepted pair after the core reset is pair *t*, counted from 0, and
the step in which it sits in the port register is step *t*. Steps are the
cycles with a registered valid, so pairs can be presented in any pattern of
valid and invalid cycles.

Each data output holds its value until it is loaded again, and its valid
flag is high for exactly the one cycle after each load. Pair *t*'s outputs
are loaded at the end of these steps:

=======================  ==================  ===========================================
output                   loaded in step      first valid output after reset
=======================  ==================  ===========================================
``pd_decision``          *t* + 6             pair 0
``le_*``                 *t* + 8             pair 0
``fd_data``              *t* + D + 1039      pair 0
=======================  ==================  ===========================================

If pair *t* + 6 is sampled at edge *e*, the early decisions of pair *t* are
seen in cycle *e* + 1. The early-decision latency is 8 steps: with
``fe_valid`` held high, a pair presented in cycle *c* has its decisions at
``pd_decision`` in cycle *c* + 8, and invalid cycles change this only by
their own number. Loop errors are seen 2 steps after the early decisions,
and final decisions D + 1033 steps after them. D is the delay set by
``DELAY`` (8 to 512), so the final latency with ``fe_valid`` held high is
D + 1041 cycles.

The bit mapping, target arithmetic, error definitions and saturation are
given in the specification. A tie between two paths goes to the lower state
or predecessor index.

Resets
------

======================  ============================  ==================================================================
event (edges of the     ``rst_n`` (``clk``)           ``aresetn`` (``aclk``)
reset's own clock)
======================  ============================  ==================================================================
R: reset sampled low    port register low             port register low
R + 1                   ``pd_valid``, ``le_valid``,   ``awready``, ``wready``, ``bvalid``, ``arready``, ``rvalid`` low
                        ``fd_valid`` and all data
                        outputs 0
R + 3                   core registers at reset       configuration registers at reset values, ``rdata`` and
                        values                        responses 0
R' : sampled high       port register high
R' + 2                  first accepted pair is the    a pair of valids sampled here can be accepted (ready at R' + 3)
                        one sampled at this edge
======================  ============================  ==================================================================

The minimum reset pulse is 4 cycles of the reset's clock. Each reset acts on
its own domain alone.

- ``rst_n`` resets the detector: pipelines, path metrics, survivors, fill,
  traceback counters and ``DELAY`` (taken at R' + 2: its value in cycle
  R' + 1, between edges R' + 1 and R' + 2, so a write with U ≤ R' + 1 is
  taken and one with U ≥ R' + 2 waits for the next ``rst_n``). The
  register file and the AXI port are not affected, and transfers continue.
- ``aresetn`` resets the register file and the AXI port. An AXI transfer in
  progress is abandoned, and a write whose register update was due after
  edge R is lost. The detector keeps running, and from edge R + 3 it uses
  the reset values of the target and coefficient registers, exactly as if
  they had been written with U = R + 3. ``DELAY`` returns to its reset value
  but is taken again only at the next ``rst_n``.

Pairs presented before R' + 2 of ``rst_n`` are ignored. Results of pairs
accepted before a ``rst_n`` are seen only if they were loaded at or before
edge R.

AXI4-Lite timing
----------------

The slave accepts one write and one read at a time, independently. Edges in
this section are ``aclk`` edges.

Write. Let *a* be an edge at which ``s_axi_awvalid`` and ``s_axi_wvalid``
are both sampled high while the slave is live (its reset port register and
tree released in the cycle after *a*) and no write is in progress. Then:

- at *a* + 1, ``s_axi_awready`` and ``s_axi_wready`` rise, for one cycle;
- at *a* + 2 both channels transfer, and the address, data and strobes are
  registered;
- at *a* + 3 (U) the register is updated and ``s_axi_bvalid`` rises with
  ``s_axi_bresp``;
- ``s_axi_bvalid`` falls at the first edge at which ``s_axi_bready`` is high.

A write is in progress from *a* + 1 until its response transfers. The
valids sampled at the transfer edge belong to that write and start nothing.
A master that holds both valids and ``s_axi_bready`` high sees a write every
four cycles.

Read. Let *r* be an edge at which ``s_axi_arvalid`` is sampled high while
the slave is live and no read is in progress. ``s_axi_arready`` rises at
*r* + 1 for one cycle, the address transfers and is registered at *r* + 2,
and at *r* + 3 ``s_axi_rdata``, ``s_axi_rresp`` and ``s_axi_rvalid`` are
loaded. The data is the register's value in the cycle before *r* + 3.
``s_axi_rvalid`` falls at the first edge at which ``s_axi_rready`` is high,
and ``s_axi_rdata`` holds until the next read. ``s_axi_bresp`` and
``s_axi_rresp`` also hold their last value between responses.

A read and a write of the same register. A read whose data is loaded at the
same edge as the write's update returns the old value. A read loaded later
returns the new value. Reads and writes never wait for each other.

Byte strobes. Byte *i* of the register is written only where
``s_axi_wstrb[i]`` is high. A write to a configuration register with no
strobe set updates nothing and answers OKAY.

Addresses. Bits 1:0 of an address are ignored. A write to an unmapped
address changes nothing and answers SLVERR. A read of an unmapped address
returns 0 with SLVERR. Reserved bits of a mapped register read as 0 and
ignore writes.

Registers
---------

=========  ===============  =========  ======================================  ===============================
offset     name             bits       field                                   reset
=========  ===============  =========  ======================================  ===============================
``0x00``   ``PTARGET``      7:0        *p*\ :sub:`0`                           24 (``0x18``)
\                           15:8       *p*\ :sub:`1`                           48 (``0x30``)
\                           23:16      *p*\ :sub:`2`                           24 (``0x18``)
``0x04``   ``FTARGET0``     7:0        *f*\ :sub:`0`                           8 (``0x08``)
\                           15:8       *f*\ :sub:`1`                           24 (``0x18``)
\                           23:16      *f*\ :sub:`2`                           32 (``0x20``)
\                           31:24      *f*\ :sub:`3`                           24 (``0x18``)
``0x08``   ``FTARGET1``     7:0        *f*\ :sub:`4`                           8 (``0x08``)
``0x0C``   ``DELAY``        9:0        delay in steps, used clamped to 8..512  256 (``0x100``)
``0x10``   ``COEF0``        7:0        *c*\ :sub:`0,1` (on *n*\ :sub:`k−1`)    0
\                           15:8       *c*\ :sub:`0,2` (on *n*\ :sub:`k−2`)    0
\                           23:16      *c*\ :sub:`0,3` (on *n*\ :sub:`k−3`)    0
0x10+4c    ``COEF``\ *c*    as above   class *c* = 0 .. P − 1                  0
``0xFC``   ``ID``           7:0        layout revision                         ``0x13`` to ``0x15`` (read-only)
\                           15:8       P, the number of classes                P (read-only)
\                           23:16      block code, low byte                    ``0x44`` (read-only)
\                           31:24      block code, high byte                   ``0x56`` (read-only)
=========  ===============  =========  ======================================  ===============================

All fields are two's complement except ``DELAY`` and ``ID``. Every other
offset is unmapped; with P = 8 the last configuration offset is ``0x2C``.

``ID`` tells software which detector build answers. The block code
``0x5644`` (the characters "VD") is the same in every build, P is the
build's ``NUM_CLASSES`` (``0x5644_0413`` with P = 4), and the layout
revision counts releases of the layout (``0x13`` for release 1.3) and
changes only with the layout. The 1 GHz speed grade has a layout of its own
and reads ``0x14`` there (``0x5644_0414`` with P = 4), and the eight-class
derivative reads ``0x5644_0815``. A read of ``ID`` answers OKAY with the timing
of any other read. ``ID`` cannot be written: a write to ``0xFC`` changes
nothing and answers SLVERR, as a write to an unmapped offset does.

Configuration during traffic
----------------------------

A target or coefficient write takes effect in the detector per stage, as the
specification's core configuration section gives: with the register updated
at ``aclk`` edge U, a step whose pair was sampled at ``clk`` edge *e* ≥ U + 1
uses the new value in the stage loaded at its end. With both valids raised
right after ``aclk`` edge *c* and the slave idle, U = *c* + 8 in ``clk``
edges. Pairs in flight can therefore see the old preliminary target and the
new final target, or the reverse.

Every pipeline register holds while ``fe_valid`` is low, so a write made in
a gap still reaches the pairs accepted before it at their later stages.
Pair *t* uses settings up to step *t* + D + 11 (the final ideal table), so
when a gap follows a sector's last pair directly, a setting written in the
gap reaches the sector's last D + 11 pairs. Software that needs one
setting for a whole sector presents D + 11 further pairs after the previous
sector's last pair and writes the setting while ``fe_valid`` is low, before
the sector's first pair.
