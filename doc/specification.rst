Pewter-VD specification
=======================

Pewter-VD is the cascaded two-stage Viterbi detector of a hard-disk read
channel. It takes two equalized 8-bit samples per cycle from the front end,
returns early decisions and loop errors to the front end within 8 valid
cycles, and delivers final decisions to the sync-mark and ECC block. It is a
flat ASAP7 hard macro, top module ``pewter_vd``, with six ``fakeram7_256x32``
macros, a 850 MHz core clock ``clk`` and a 425 MHz register clock ``aclk``.
The ports and registers are specified in the interface document. This
document describes the design as built.

Best-state selection and path-metric normalization follow "Low-Power
Adaptive Viterbi Decoder with Section Error Identification" (sections 4.4 and
4.2). Its noise-section gating is not used.

Units
-----

============================  ======================  =============================================================
unit                          module                  function
============================  ======================  =============================================================
input                         ``vd_input``            sample, valid and reset port registers, valid copies, reset tree
preliminary detector          ``vd_prelim``           4-state radix-4 trellis, register-exchange survivors, best state
loop-error unit               ``vd_loop_error``       timing, gain and baseline errors
delay line                    ``vd_delay_line``       samples with their early decisions, delayed by ``DELAY``
core configuration            ``vd_core_config``      clk-domain copies of coefficients, ideal-value tables
noise-predictive filter bank  ``vd_np_filter``        noise estimates, one 3-tap predictor per pattern class
final branch metrics          ``vd_branch_metric``    64 radix-4 metrics
final ACS                     ``vd_acs``              16 states, radix 4, 9-bit modulo metrics, 10-bit compare
traceback                     ``vd_traceback``        four-bank traceback, output reversal, ``fd_`` port
register file                 ``vd_regs``             AXI4-Lite slave and configuration registers (``aclk``)
wrappers                      ``vd_sram``             ``fakeram7_256x32`` with repeat-read on invalid cycles
\                             ``vd_clock_gate``       ASAP7 integrated clock gate, ``scan_en`` on the test enable
\                             ``vd_gated_reg``        up to 32 flip-flops behind one clock gate
============================  ======================  =============================================================

The sizing parameter ``NUM_CLASSES`` (P) is the number of noise-predictor
pattern classes. It can be 4, 8 or 16 and sets the filter bank and the
coefficient registers. The value chosen for the macro and the cell counts
behind it are recorded in the run records.

Steps and pipeline
------------------

The sample port registers and the valid port registers load in every
``clk`` cycle. Every other register of the ``clk`` domain that holds data of
a sample pair (pipeline registers, path metrics, survivors, memory pointers)
advances only in a cycle in which the registered valid is high. Such a cycle
is a *step*. After the core reset ends, steps are numbered 0, 1, 2 and so on,
and pair *t* is the pair held in the sample port register in step *t*. It was
presented at the ``fe_`` pins with ``fe_valid`` high in the cycle before.

A register of stage *k* holds data of pair *t* in step *t* + *k*. All
latencies in this document are counted in steps. The stages are:

======  ===========================================  =================================
stage   register                                     unit
======  ===========================================  =================================
0       sample port register                         input
1       preliminary errors (clamped, 16)             preliminary detector
2       preliminary radix-4 metrics (16)             preliminary detector
3       preliminary path metrics and survivors       preliminary detector
7       ``pd_decision``, aligned samples             preliminary detector
8       loop-error products                          loop-error unit
9       ``le_timing``, ``le_gain``, ``le_baseline``  loop-error unit
D+8     delay-line output                            delay line
D+9     noise estimates                              filter bank
D+10    predictor products                           filter bank
D+11    filter outputs ``z`` per class               filter bank
D+12    final errors (clamped, 64)                   final branch metrics
D+13    final radix-4 metrics (64)                   final branch metrics
D+14    final path metrics, decision word            final ACS
D+1040  ``fd_data``                                  traceback
======  ===========================================  =================================

D is the delay in steps taken from the ``DELAY`` register (see Delay line).

Number formats
--------------

Samples, target taps and predictor coefficients are 8-bit two's complement.
A decided bit *a* enters a target as A(*a*) = 2\ *a* − 1, so bit 1 is +1 and
bit 0 is −1. Every shift to the right is arithmetic and rounds toward minus
infinity. sat\ *n*\ (*v*) clamps *v* to the range of an *n*-bit two's
complement number.

A one-step metric is m(*e*) = min(⌊*e*\ :sup:`2` / 64⌋, 127), where *e* is a
sample or filter output minus an ideal value. The shift of 6 is fixed for
both detectors. A radix-4 branch metric is the sum of two one-step metrics,
saturated to 127. Because the sum saturates, each one-step metric can be
saturated first, and because 91\ :sup:`2` / 64 ≥ 128, the hardware clamps
\|\ *e*\ \| to 91 and squares a 7-bit magnitude. The result is identical.

Preliminary detector
--------------------

The preliminary target has three taps *p*\ :sub:`0`, *p*\ :sub:`1`,
*p*\ :sub:`2`. The ideal value of a sample whose bit is *a*\ :sub:`k` is

  y(*a*\ :sub:`k`, *a*\ :sub:`k−1`, *a*\ :sub:`k−2`) = *p*\ :sub:`0` A(*a*\ :sub:`k`) + *p*\ :sub:`1` A(*a*\ :sub:`k−1`) + *p*\ :sub:`2` A(*a*\ :sub:`k−2`)

which needs 10 bits. The eight values form the preliminary ideal table,
indexed by {*a*\ :sub:`k`, *a*\ :sub:`k−1`, *a*\ :sub:`k−2`} with
*a*\ :sub:`k` as the most significant bit.

The trellis has four states. A state is {*a*\ :sub:`k−1`, *a*\ :sub:`k−2`},
the newer bit in bit 1. A step takes the pair's samples *x*\ :sub:`0`
(earlier) and *x*\ :sub:`1` with new bits *n*\ :sub:`0` and *n*\ :sub:`1`,
and moves from state {*b*\ :sub:`1`, *b*\ :sub:`0`} to state {*n*\ :sub:`1`,
*n*\ :sub:`0`}. Every state can reach every state, so each new state has
four predecessors, indexed by their state number. The branch metric is

  m(*x*\ :sub:`0` − y(*n*\ :sub:`0`, *b*\ :sub:`1`, *b*\ :sub:`0`)) + m(*x*\ :sub:`1` − y(*n*\ :sub:`1`, *n*\ :sub:`0`, *b*\ :sub:`1`)), saturated to 127.

Stage 1 holds the 16 clamped error magnitudes (8 patterns, 2 samples). Stage
2 holds the 16 radix-4 metrics. In the step in which stage 2 holds pair *t*,
the add-compare-select updates the four 9-bit path metrics. A candidate is a
predecessor's path metric plus its branch metric, modulo 512. The stored
metrics spread by at most 127 (one step merges every path) and candidates by
at most 254, so candidate *i* beats candidate *j* when the 9-bit difference
of the two candidates, read as a signed number, is negative, and on a tie the
lower predecessor index wins. The winner among four is the candidate that
beats or ties every other, ties going to the lowest index.

Each state keeps an 8-bit register-exchange survivor, four pairs deep. The
new survivor of state *s* is the winning predecessor's survivor shifted left
by two bits with {*n*\ :sub:`1`, *n*\ :sub:`0`} (that is *s*) in bits 1:0.
Bits 7:6 hold the oldest pair, so in step *t* + 6 the survivors hold pair
*t* there. In that step a compare tree over the four path metrics finds the
best state (section 4.4 of the thesis): two compares of neighbouring states,
then one compare of the winners, each by the sign of the 9-bit difference,
ties to the lower state. Bits 7:6 of its survivor are loaded into
``pd_decision`` at the end of the step, bit 0 for *x*\ :sub:`0` and bit 1
for *x*\ :sub:`1`. The early-decision latency is therefore the sample port
register (1), two metric stages, four survivor pairs and the output register
(1), which is 8.

Path metrics and survivors reset to 0 and change only in steps in which stage
2 holds pair 0 or later. Stages 1 and 2 hold 0 until they receive pair 0. The
samples of each pair are also delayed in registers to stage 7, where they
meet their decisions.

Loop-error unit
---------------

In step *t* + 7 ``pd_decision`` holds the decisions *a*\ :sub:`0`,
*a*\ :sub:`1` of pair *t* and the aligned samples *x*\ :sub:`0`,
*x*\ :sub:`1`. With the decisions of pair *t* − 1, the unit forms the ideal
values and errors

  ŷ\ :sub:`0` = y(*a*\ :sub:`0`, *a*\ :sub:`−1`, *a*\ :sub:`−2`), ŷ\ :sub:`1` = y(*a*\ :sub:`1`, *a*\ :sub:`0`, *a*\ :sub:`−1`), *e*\ :sub:`i` = *x*\ :sub:`i` − ŷ\ :sub:`i`

where *a*\ :sub:`−1` and *a*\ :sub:`−2` are bits 1 and 0 of the previous
pair's decisions. With *x*\ :sub:`−1` and ŷ\ :sub:`−1`, the previous pair's
second sample and its ideal value as formed in that pair's step, the errors are

================  ===========================================================================================================
output            value
================  ===========================================================================================================
``le_baseline``   sat8((*e*\ :sub:`0` + *e*\ :sub:`1`) >> 1)
``le_gain``       sat8((sgn(ŷ\ :sub:`0`) *e*\ :sub:`0` + sgn(ŷ\ :sub:`1`) *e*\ :sub:`1`) >> 1)
``le_timing``     sat8((*x*\ :sub:`0` ŷ\ :sub:`−1` − *x*\ :sub:`−1` ŷ\ :sub:`0` + *x*\ :sub:`1` ŷ\ :sub:`0` − *x*\ :sub:`0` ŷ\ :sub:`1`) >> 7)
================  ===========================================================================================================

sgn is +1, 0 or −1. The baseline and gain errors are the sample minus its
ideal value, so a positive ``le_baseline`` means the samples sit too high
and a positive ``le_gain`` means they are too large. ``le_timing`` is the
Mueller and Müller detector *x*\ :sub:`k` ŷ\ :sub:`k−1` −
*x*\ :sub:`k−1` ŷ\ :sub:`k` summed over the pair. For random data its mean
is negative when the samples are taken late and positive when they are taken
early, so a positive ``le_timing`` means the sampling phase is early. The
front end subtracts ``le_baseline`` and ``le_gain`` in their loops and adds
``le_timing`` to its sampling phase. All three use the preliminary target
and the sum of the pair's two samples, halved for gain and baseline. For
pair 0, *x*\ :sub:`−1` and ŷ\ :sub:`−1` are 0 and the earlier decisions
are 0 (the value −1).

Stage 8 holds the ideal values, the errors and the sum of the four products
in carry-save form, and stage 9 adds the two rows into the ``le_`` port
registers. Loop errors therefore follow the early
decisions by 2 steps, 10 in all.

Delay line
----------

An entry is a sample pair (16 bits) with its two early decisions (2 bits).
The entry of pair *t* is formed in step *t* + 7 and leaves the delay-line
output register in step *t* + 8 + D. Two ``fakeram7_256x32`` macros form one
256 by 64 memory, each address holding two consecutive entries, one in each
macro, with the other 14 bits of each word written as zero. Both macros are
written in odd steps (an entry held from the even step and the current one)
and read in even steps, so the capacity is 512 entries and no macro is read
and written in one step. The output side keeps the two entries of a read in
registers and presents them in order, with a one-entry shift when D is odd.

D is taken from the ``DELAY`` register at ``clk`` edge R' + 2, the last
edge at which the unit registers load their reset values (R' is the edge
that samples ``rst_n`` high, and the interface document's Resets section
gives which write that edge takes). D is clamped to the range 8 to 512. A
write to ``DELAY`` that misses that edge has no effect until the next
``rst_n``.

Core configuration
------------------

The register file runs on ``aclk``. ``vd_core_config`` loads, in every
``clk`` cycle and without the valid enable, the preliminary ideal table
(8 entries, 10 bits), the final ideal table (32 entries, 11 bits) and a copy
of every predictor coefficient. A register written at ``aclk`` edge U
therefore reaches the core at the next ``clk`` edge, and a stage register
that loads at a ``clk`` edge E uses the new value when E ≥ U + 2, counted in
``clk`` edges. A step whose pair was sampled at edge *e* loads its stage
registers at edge *e* + 1, so it uses the new value when *e* ≥ U + 1.

========================  ================================  ===================
value                     used when loading stage           for pair *t*, step
========================  ================================  ===================
preliminary ideal table   1 (preliminary errors)            *t*
preliminary ideal table   8 (loop errors)                   *t* + 7
final ideal table         D+9 (noise estimates)             *t* + D + 8
predictor coefficients    D+10 (predictor products)         *t* + D + 9
final ideal table         D+12 (final errors)               *t* + D + 11
========================  ================================  ===================

Paths from the ``aclk`` registers into these ``clk`` registers are ordinary
synchronous paths with one ``clk`` period.

Noise-predictive filter bank
----------------------------

The final target has five taps *f*\ :sub:`0` to *f*\ :sub:`4`. The final
ideal table holds, for each 5-bit pattern {*a*\ :sub:`k`, …,
*a*\ :sub:`k−4`} (newest bit most significant),
Σ *f*\ :sub:`j` A(*a*\ :sub:`k−j`), in 11 bits.

The noise estimate of a sample is *n*\ :sub:`k` = sat8(*x*\ :sub:`k` −
ideal(*a*\ :sub:`k` … *a*\ :sub:`k−4`)), using the early decisions carried
by the delay line. A pattern class is the newest log2(P) bits of a pattern,
{*a*\ :sub:`k`, …}, newest most significant. Class *c* has coefficients
*c*\ :sub:`c,1`, *c*\ :sub:`c,2`, *c*\ :sub:`c,3` in Q1.7, and its filter
output for sample *k* is

  z\ :sub:`c,k` = *x*\ :sub:`k` − ((*c*\ :sub:`c,1` *n*\ :sub:`k−1` + *c*\ :sub:`c,2` *n*\ :sub:`k−2` + *c*\ :sub:`c,3` *n*\ :sub:`k−3`) >> 7)

which always fits 10 bits (−512 to 508). Each pair gives two outputs per
class. For the first sample the history is *n*\ :sub:`1` and *n*\ :sub:`0`
of the previous pair and *n*\ :sub:`1` of the pair before it; for the second
it is *n*\ :sub:`0` of this pair and both estimates of the previous pair.

Stage D+9 holds the two noise estimates and samples, stage D+10 the 6 P
products, and stage D+11 the 2 P outputs. For pair 0, the earlier noise
estimates are 0 and the earlier decisions are 0 (the value −1).

Final branch metrics and ACS
----------------------------

A final state is {*a*\ :sub:`k−1`, *a*\ :sub:`k−2`, *a*\ :sub:`k−3`,
*a*\ :sub:`k−4`}, newest in bit 3. A step with new bits *n*\ :sub:`0`,
*n*\ :sub:`1` moves from {*b*\ :sub:`3`, *b*\ :sub:`2`, *b*\ :sub:`1`,
*b*\ :sub:`0`} to {*n*\ :sub:`1`, *n*\ :sub:`0`, *b*\ :sub:`3`,
*b*\ :sub:`2`}. The four predecessors of a state differ in {*b*\ :sub:`1`,
*b*\ :sub:`0`}, which is the predecessor index. The first half-step pattern
is {*n*\ :sub:`0`, *b*\ :sub:`3`, *b*\ :sub:`2`, *b*\ :sub:`1`,
*b*\ :sub:`0`} on the first sample, and the second {*n*\ :sub:`1`,
*n*\ :sub:`0`, *b*\ :sub:`3`, *b*\ :sub:`2`, *b*\ :sub:`1`} on the second.
Each of the 32 patterns of a half-step takes z of its class for that sample,
subtracts the pattern's final ideal value and clamps, so 64 errors feed 64
squarers (stage D+12). The branch metric of a transition is the sum of its
two one-step metrics saturated to 127 (stage D+13). Metric ``bm[4 s + i]``
belongs to new state *s* and predecessor index *i*.

The final path metrics are 9 bits, modulo 512, and reset to 0. They spread by
at most 254, since two steps merge every path, so candidates spread by up to
381 and a 9-bit compare would wrap. Candidate *i* beats candidate *j* when the
10-bit sum of the sign-extended 9-bit modulo difference of their path metrics
and the difference of their branch metrics is negative. Ties go to the lower
predecessor index, and the winner among four is the candidate that beats or
ties every other. The new path metric is the winner's path metric plus its
branch metric, modulo 512. The decision word holds the winning predecessor
index of state *s* in bits 2\ *s* + 1:2\ *s* and is registered before it is
written to the traceback banks.

Traceback
---------

The decision word of pair *j* is written to bank (*j* div 256) mod 4 at
address *j* mod 256. Period *n* is the 256 steps in which the decision word
register holds pairs 256\ *n* to 256\ *n* + 255, and its step *i* is *j* mod
256. All three pointers count periods at that stage, so every access of one
step goes to a different bank. In step *i* of period *n*:

- bank *n* mod 4 is written at address *i*;
- bank (*n* − 1) mod 4 is read at address 255 − *i* (merge);
- bank (*n* − 3) mod 4 is read at address 255 − *i* (decode).

Read data arrives in the next step. A traceback step from state *s* with
decision word *w* outputs bits 3:2 of *s* as the pair's decisions (bit 2 for
the first sample) and moves to {*s*\ [1:0], *w*\ [2\ *s* + 1:2\ *s*]}. The merge
starts each period from state 0, so after its 256th data step (step 0 of
period *n* + 1) it holds the state after the last pair of period *n* − 2.
The decode of period *n* + 1 starts from that state at its first data step
(step 1), and emits the pairs of period *n* − 2 from last to first in steps
1 to 255 of period *n* + 1 and step 0 of period *n* + 2.

The reversal buffer is 256 entries of 2 bits in registers. At data step
*k* (1 to 256) of a decode, one address is read and then written with the
decoded pair. The address runs up (*k* − 1) in one decode and down
(256 − *k*) in the next, so each read returns the previous decode's pairs
first to last. The read pair is loaded into ``fd_data`` at the end of the
step. Pair *j* therefore leaves in step *j* mod 256 + 2 of period
(*j* div 256) + 4, 1026 steps after its decision word, which is step
*j* + D + 1040.

Fill and start-up
-----------------

Memory contents are unknown after reset. Every stage after the delay-line
output is held at its reset value until pair 0 reaches its input, so a stage
never loads data from an entry written before the reset. The delay line
counts steps from the end of the core reset and marks its output live in
step D + 8, when it holds pair 0. Each later stage has a live flag in the
ungated valid pipeline, set when its input stage is live, and its registers
hold their reset values until then. The final path metrics change first in
step D + 13, with the metrics of pair 0.

Period 0 of the traceback begins in step D + 14, when the decision word of
pair 0 is registered. Merge reads start in period 1 and decode in period 3,
so no word read from an unwritten bank reaches the reversal buffer, and
``fd_valid`` first rises with pair 0 in step D + 1040.

``pd_valid`` first rises with pair 0 (step 7) and ``le_valid`` with its loop
errors (step 9). Before those, the survivors, the loop-error history and the
port registers hold 0.

Clocks and resets
-----------------

``clk`` (1.176 ns) drives every unit but the register file. ``aclk``
(2.352 ns) is divided from the same source, edge-aligned at exactly 2:1, and
drives the register file. Paths between them are synchronous.

Each domain's reset is active low, synchronous and registered at its port.
Two more register levels (``reset_tree``) carry it to the units, so a unit's
registers see a reset 3 edges after it is sampled. The registers that a
port's partner sees are cleared by the reset port register itself, one edge
after the reset is sampled low. These are ``pd_valid``, ``le_valid``,
``fd_valid``, ``pd_decision``, ``le_*``, ``fd_data`` and the AXI ready and
valid outputs. No port accepts a transfer until the tree behind it is
released. The minimum reset pulse is 4 cycles of the domain's clock.

Clock gating
------------

``vd_gated_reg`` puts up to 32 flip-flops behind one ``vd_clock_gate``. The
gate enable is the unit's valid copy or its reset (a group with a
synchronous reset needs clock edges to load it), and the test enable is
``scan_en``. No gate drives another gate. Port registers, the valid and
reset registers, live flags, step counters and output valid flags are not
gated. The configuration copies load in every cycle and are not gated.

``fe_valid`` is registered in ten copies, each a port register placed by
the pin and driving at most about 32 gate enables. Synthesis keeps the
copies and the reset-tree registers apart.

Scan
----

Every flip-flop is replaced by an ASAP7 scan flip-flop after synthesis. Eight
chains, seven on ``clk`` and one on ``aclk``, are stitched after placement
and stitched again once the clock tree is built, from the tree: the
flip-flops of one leaf buffer or clock gate follow each other, and a chain
passes from one such group to the next in falling order of clock arrival at
FF, so that a hop between groups runs from a later clock to an earlier one.
Among the groups whose arrivals lie within 4 ps of the latest left, the
nearest is taken next, which shortens the scan wire for at most 4 ps of
skew against a hop. A hop longer than 10 um from a flip-flop whose paths
have under 150 ps of setup slack at SS is driven through a buffer beside
that flip-flop, so that the scan wire does not load its functional net. The
``clk`` chains differ in length by at most one flip-flop; each keeps its
ports and its place in the south-edge pin order.
``scan_in`` and ``scan_out`` are in the RTL, with ``scan_out`` tied low until
stitching. In the ``shift`` mode the macros' chip enable is held low by
``scan_en``.

Floorplan
---------

The die is a 1.5:1 rectangle, wider than tall. The core is sized from the
synthesized netlist so that utilization at the floorplan is 53%, where
utilization is the standard-cell area entering global placement (scan
flip-flops, clock gates and taps included) plus the macro area, over the core
area. Data flows west to east:

- the port registers, the preliminary detector and the loop-error unit sit
  in a strip about 20 um wide along the west edge, next to the ``fe_``,
  ``pd_`` and ``le_`` pins;
- the two delay-line macros stand as one column just east of that strip, in
  MY, so that their pins face the filter bank;
- the filter bank, the branch metrics and the final ACS fill the middle;
- the four traceback banks stand as two facing columns at the east edge
  (MY and R0), with the traceback logic and the ``fd_`` pins between them;
- the register file sits under the AXI pins on the north edge.

Every port register lies within 10 um of its pin, measured from the pin's
centre to the cell's centre along x and y. The wire between them then adds
at most a tenth of the 30 ps port window at SS: the BUFx4 that drives an
input pin has about 1.3 kOhm of output resistance at SS, and 10 um of M4 or
M5 adds about 1.9 fF and 0.2 kOhm, which gives under 3 ps. The placement
stage puts each port register on the free site nearest its pin and holds it
there through global placement, and the floorplan check fails on a register
beyond the bound. The two AXI ready inputs have no register of their own
and are exempt.

Macros are placed in R0 or MY only, on the site grid and on an 8-row grid in
y so that their pins meet M4 tracks, with halos of 2.0 by 1.08 um. Pins are
on M4 on the west and east edges and on M5 on the north and south edges, with
``clk`` mid-south and ``aclk`` mid-north.

Signals use M1 to M7. The power grid has M1 and M2 rails, vertical M5 straps
that also reach the macros' M4 supply pins, and a mesh on M8 and M9, with the
supply pins on M9.

Sizes and margins
-----------------

========================================  =======================================
item                                      value (NUM_CLASSES 4)
========================================  =======================================
synthesized cells                         53,453
flip-flops (all scan)                     3,775
clock gates (ICGx4)                       113
standard-cell area at floorplan           6,664.5 um2, taps 82.4 um2
macro area                                2,106.7 um2 (six 8.36 by 42 um)
core                                      157.95 by 105.30 um
die                                       164.43 by 109.62 um
========================================  =======================================

A register-to-register path at SS has 1,176 ps, less 35 ps of uncertainty,
about 95 ps of scan flip-flop clock-to-output, 25 ps of setup and the 5%
derate on the data path, which leaves about 970 ps of logic and wire. The
one-cycle recursions are the two ACS loops and the traceback state update.
A macro read costs 240 ps of clock-to-output after its 10% derate, and the
macros need 50 ps of setup. The samples have about 600 ps from the pin to
their register after the 470 ps input budget, and a west output about 550 ps
from its register to the pin.

Hold margins. Sign-off times hold with 8 ps of uncertainty at every corner.
The macro's timing view is typical-only, so a path into a macro input (write
data, address, write enable, chip enable) needs a hold margin of its own at
FF: at least 20 ps of slack on every macro input pin, against at least 5 ps
on every other endpoint, in both modes. The constraints that timing repair
reads give the macros' clock pins 24 ps of hold uncertainty instead of 8, and
repair pads every path to 10 ps beyond its constraint. The macros are clocked
ahead of the flip-flops from a branch near the top of the ``clk`` tree, since
their 50 ps hold time sets their inputs' hold and their reads have over
500 ps of setup slack at SS. The sign-off constraints are not changed.

Eight-class derivative
----------------------

The derivative ``pewter_vd_c8`` is release 1.3's function (the ``ID``
register included) with ``NUM_CLASSES`` 8, at 850 MHz, on an outline of its
own. Ports, clocks, modes, constraints and margins are the macro's, and
``ID`` reads ``0x5644_0815`` (P = 8, layout revision ``0x15``). It is built
from the same sources by the parameter (``make DERIVATIVE=c8``), and the
layout revision is written into the copy with the class count. Both products
keep the cell name ``pewter_vd``, since they are alternatives and never sit
in one library. This section is its plan, written from its first synthesis
and floorplan before placement and amended after review (design review,
findings C8-1 to C8-12).

Sizes. The first synthesis gives the figures below. Of the 716 registers
and clock gates added (696 flip-flops and 20 gates), the filter bank holds
520 (history copies 42, products 396, outputs 82), the core copies of the
coefficients 96 and the register file 100, counted by unit on the placed
database.

========================================  ===================  ====================
item                                      NUM_CLASSES 8        NUM_CLASSES 4
========================================  ===================  ====================
synthesized cells (estimate 63,300)       63,165               53,453
flip-flops (all scan)                     4,471                3,775
clock gates (ICGx4)                       133                  113
standard-cell area at floorplan           7,913.0 um2          6,664.5 um2
taps                                      91.5 um2             82.4 um2
macro area                                2,106.7 um2          2,106.7 um2
core                                      169.29 by 112.86 um  157.95 by 105.30 um
die                                       175.77 by 117.18 um  164.43 by 109.62 um
die area                                  20,596.7 um2         18,024.8 um2
utilization at floorplan                  52.92%               53.23%
========================================  ===================  ====================

Outline and pins. The floorplan sizes the core exactly as for the macro: a
1.5:1 core at 53% utilization, rounded to whole row pairs and sites, with the
same margins (60 sites and 8 rows) to the die edge. Pins keep their edges,
layers and order. Each edge's pins are spread over the same span about the
middle of that edge as on the macro (west pins over 60 um about mid-height,
the north write and read channels from 2 to 70 um either side of ``aclk``,
the south pins within 14 um of ``clk``, ``fd_`` within 1 um of mid-height on
the east edge), so every pin moves with the middle of its edge: ``clk`` at
x = 87.900 um, ``aclk`` at x = 87.900 um, ``fe_sample0[0]`` at
y = 62.700 um, ``fd_valid`` at y = 59.580 um.

Macros. Same rules and columns as the macro's: R0 or MY, x on the site grid,
y on the 8-row grid, stacks centred in the core with 16 rows between the
banks of a column. Lower left corners (um):

====================================  ======  ================  ================
macro                                 orient  NUM_CLASSES 8     NUM_CLASSES 4
====================================  ======  ================  ================
delay line, even and odd              MY      23.22, 15.12      23.22, 10.80
                                              23.22, 62.64      23.22, 58.32
traceback banks 0 and 1 (facing)      MY      141.75, 15.12     130.41, 10.80
                                              141.75, 62.64     130.41, 58.32
traceback banks 2 and 3 (east)        R0      164.16, 15.12     152.82, 10.80
                                              164.16, 62.64     152.82, 58.32
====================================  ======  ================  ================

Where the logic goes. The order west to east stays: port registers,
preliminary detector and loop-error unit in the 20 um west strip; the
delay-line column; the filter bank, the branch metrics and the final ACS in
the middle; the traceback columns at the east edge; the register file under
the north pins. The middle, between the halos of the delay-line column and
the facing traceback column, grows from 95.0 by 105.3 um to 106.2 by
112.9 um, which holds the filter bank's extra area (about 1,250 um2 of the
1,250 um2 the derivative adds) without moving the final ACS away from the
traceback columns. No region or fence is drawn: as on the macro, the global
placer orders the units by their connections, and the placed layout is read
unit by unit before clock-tree synthesis. If the placer spreads the filter
bank along the delay-line column and the branch metrics between it and the
final ACS, the data flow holds; if the filter outputs land on both sides of
the branch metrics, the broadcast below pays the distance twice and the
filter bank gets a placement guide east of the delay-line column.

Paths that cross the larger core, in order of risk:

1. Filter outputs to final errors (stage D+11 to D+12). 160 bits of ``z``
   (8 classes, 2 samples, 10 bits), each driving the error of its class's 4
   patterns (8 at 4 classes), through a subtract and a clamp. Fanout per
   ``z`` bit halves, but the sources spread over twice the products' area,
   so the longest wire grows. The period alone gives this path class
   176 ps more than in the 1 GHz grade, whose worst routed path at SS
   (filter-bank history to products) kept 37.6 ps.
2. Final radix-4 metrics to the final ACS (D+13 to D+14). 64 metrics of 7
   bits into 16 states; unchanged in size, but the ACS may sit further east.
3. Delay line to noise estimates (D+8 to D+9). The delay-line outputs now
   feed four history copies instead of two; the copies sit further from the
   delay-line column.
4. Coefficient copies: the 192 coefficient bits run from the register file
   under the north edge (``aclk``) to the core copies (``clk``) and on to
   the product registers, one ``clk`` period each, over up to 115 um.
5. ``fe_valid`` copies to the clock-gate enables: 133 gates instead of 113,
   over a wider die.
6. Decision word to the traceback SRAM inputs and SRAM read data back: the
   traceback columns move 11.3 um east with the die.
7. The clock trees: 4,471 flip-flops and six macros; insertion at most
   350 ps and port-register skew within 30 ps (the macro: 216 and 239 ps
   mean insertion, 22.8 ps skew).

Each path class is reported with its worst placed and routed slack at SS
by ``make DERIVATIVE=c8 report_classes`` (a path class is a group of
paths; a pattern class is one of the P noise predictors). The ``aclk`` to
``clk`` paths are timed as related clocks, ``aclk`` being twice the ``clk``
period from the same source and edge-aligned. Setup is repaired at
placement, after the clock tree (5 ps of margin) and on the global-route
estimate (15 ps), and hold after the clock tree and on the global-route
estimate to 10 ps over the flow constraints (26 ps on SRAM inputs) in both
modes, since the flow leaves ``scan_en`` free. The speed grade's larger
setup margins are taken only if the placed slack calls for them. A timing
ECO on the routed database, if needed, repairs hold with a margin per path
class: 26.4 ps on SRAM input pins and 11.4 ps elsewhere, the targets plus
the 6.4 ps that the grade's reroute moved hold. SLVT cells are held to 25%
of all cells. No RTL change is made for the derivative. A path class that
cannot close by placement, repair and the ECO is left open with its best
figure and the RTL change it would need.

Verification. Every bench case is generated at P = 8, the workload with
eight different coefficient sets, and the bench checks ``ID`` against
P = 8 and revision ``0x15``. The stall run repeats on the RTL and on the
routed netlist at P = 8 with every ``ID`` read checked, and power takes the
activity of the P = 8 workload.

Power and supply. At SS on the workload the macro draws 39.44 mW, of which
the SRAMs 20.57 mW from their typical-only model (an estimate). Scaling the
standard cells' 18.87 mW by the 19% of cell area added gives about 43 mW,
against the 50 mW target. The supply grid is
the macro's (M1 and M2 rails, M5 straps, M8 and M9 mesh at a 10.8 um pitch),
so every macro column lies within 5.4 um of an M9 pair; the macro's worst
rail drop was 0.98%.

Spare cells
-----------

The layout holds 180 spare gates in 30 groups on a 7 by 5 grid over the
core, one grid point in each group's place (the five points of the east
column fall on the traceback banks and have no group). A group is a NAND2x1,
a NOR2x1, an INVx2, a BUFx2, an AO21x1 and an OAI21x1 in one row, with every
input on a TIELOx1 of the group's own. The spares are placed after global
placement and kept from timing repair. A metal-only change uses them by
moving their inputs from the tie net to functional nets, so that the base
layers (cells, their places and the fill) stay as released. A spare whose
inputs stay on the tie net drives 1 from a NAND2, NOR2, INV or OAI21 and 0
from a BUF or AO21, which gives a tie-high where one is needed.

Release 1.3 uses them for the ``ID`` register. ID is ORed into the read data
registers' inputs through the term that is the read value while a read
commits: a decode of ``read_index`` = 63 from the index registers' outputs,
whose inverted output a BUFx2 drives to the bit gates, and for each bit of
ID that is 1 and each bit of the layout revision an AO21, or an inverter and
an OAI21. Each revision bit takes its value from a tie pin (A2 of the AO21,
or A2 of the OAI21, which takes the value inverted), so a later metal-only
release changes the revision by moving that pin between the group's tie-low
net and a tie-high. The response's SLVERR term for unmapped offsets is
cleared for offset ``0xFC`` by one more gate. The gates are taken from the
groups nearest the read data registers, and the patch report lists them with
the groups that remain.

The patch is routed alone, with the rest of the wiring held. The ECO stage
has three steps, each of which saves its result: the netlist edit on the
spares, the routing of the patch nets, and the splice of their wiring into
the patched database. Routing runs in a scratch session read from the
patched DEF, in which every net outside the patch is made special and its
wires and vias become special shapes, so the router can neither rip it up
nor move it. The patch nets are routed globally and then in detail on M2 to
M5 only. A held net can lie over a pin that the patch must reach, and the
patch then shorts against it, so a probe pass of 10 detailed-routing
iterations first names each held net in such a short, and the final pass
routes those nets again as well. The splice reads the routed wiring of these
nets from the scratch DEF and writes it into the patched database. Every
other net keeps its wire exactly.

The router applies the corner-spacing rule between its own wires but not
against special shapes, so routing is done in rounds. After each splice the
router's rule check runs over the patch's box, with every net a routed net
again; a marker on a patch net becomes a keep-out on its layer, 40 nm wider
on each side, and the next round routes only the patch nets in markers, on
the layout that the previous round left. The stage fails if markers remain
on the patch after 10 rounds. M7 to M9 with V6 to V8 stay as released, and
so do V5 and M6 but for rewired nets of the base that had wiring there
(``_030854_`` in release 1.3), which the sign-off configuration's
``[frozen]`` table names with its reason.

RTL freeze
----------

The RTL was frozen at commit f7afe14, after the first routed design met
timing at every corner in both modes, and is unchanged in release 1.1
(commit 3766130). The frozen design is release 1.1: its RTL, testbench,
model, cases, constraints and stage scripts are kept as released, and the
RTL and testbench are locked. No routed database is kept in the repository.
``make`` rebuilds release 1.1's layout from these sources by the full flow,
and ``make signoff`` compares the rebuilt layout with release 1.1's, cell by
cell and layer by layer, before it builds a patch on it.

A later change needs a reason from a report, a review or a failing test, and
is made as an ECO. An ECO is a set of unified diffs against the frozen
sources under ``eco/``, applied to a copy under ``build/`` and never to the
frozen files. The copy is synthesized and simulated as the frozen design is,
and its layout is the rebuilt frozen layout with a metal-only patch. The one
ECO so far is the ``ID`` register of release 1.3 (``eco/id/``). Its RTL
patch writes ``vd_regs.v`` as the metal-only patch builds it: ID is ORed
into the read data at the response registers and the SLVERR condition
excludes its offset, while the read multiplexer and the write side stay as
they were. The layout revision in the patch is ``0x13``.
