Pewter-VD verification
======================

The reference model in ``model/`` is bit-exact to the specification. It
writes, for each case in ``tests/cases/``, the stimulus and every expected
output with the cycle in which it is seen. The self-checking testbench
``tb/pewter_vd_tb.sv`` drives the stimulus, answers the AXI port as a
master, and compares every output in every cycle.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` of ``$readmemh`` files. Cycle
numbers follow the interface document: cycle *c* begins at ``clk`` edge *c*,
the first edge of the run is edge 0, and ``aclk`` rises at even edges.

=============  =====  ====================================================================================
file           bits   one line per
=============  =====  ====================================================================================
``meta.hex``   32     line 0: cycles, 1: AXI operations, 2: ``pd`` outputs, 3: ``le`` outputs, 4: ``fd``
                      outputs, 5: 1 when the run measures throughput
``drive.hex``  32     cycle *c*, driven in cycle *c*: bit 31 ``rst_n``, bit 30 ``aresetn``, bit 29
                      ``fe_valid``, bits 15:8 ``fe_sample1``, bits 7:0 ``fe_sample0``
``axi.hex``    96     operation: bits 95:64 issue cycle (even), 63:60 kind (1 write, 2 read), 59:56
                      ``wstrb``, 55:48 address, 47:46 expected response, 45:40 cycles of ``aclk`` from
                      the response's valid to the master's ready, 39:32 flags (bit 0: the operation is
                      cut by ``aresetn`` and has no response), 31:0 write data or expected read data
``pd.hex``     64     output: bits 63:32 cycle in which ``pd_valid`` is seen, 1:0 ``pd_decision``
``le.hex``     64     output: bits 63:32 cycle, 23:16 ``le_timing``, 15:8 ``le_gain``, 7:0 ``le_baseline``
``fd.hex``     64     output: bits 63:32 cycle, 1:0 ``fd_data``
=============  =====  ====================================================================================

The master raises an operation's valids in its issue cycle and holds them
until they transfer. Writes raise ``awvalid`` and ``wvalid`` together.
Operations go out in order, never before the previous operation of the
same kind has completed, and the model places them so that they never wait.

Runs
----

================  ===============================================================================
run               what it shows
================  ===============================================================================
``workload``      sustained traffic, every cycle valid, noisy data; prints ``FIGURE throughput_gbps``
``stalls``        valid dropped on random cycles at up to one in eight, single drops and bursts
``reset_core``    ``rst_n`` alone in mid-traffic, a pair in the first accepted cycle after release
``reset_axi``     ``aresetn`` alone with a write response pending, a write in the first cycle after
                  release, the detector running throughout, and a reset sampled at the transfer edge
                  of a ``PTARGET`` write, which must be lost
``reset_pulse``   minimum pulses of 4 cycles on both resets
``config``        target and coefficient writes during traffic, byte strobes, unmapped addresses,
                  a read and a write of one register at the same edge
``delay_min``     ``DELAY`` 8
``delay_max``     ``DELAY`` 512
``ties``          samples on the decision boundaries, so that every compare ties
``saturated``     samples at −128 and 127
``dr1``           the reset final target with noise-free data, where a 9-bit compare mis-selects
``noise``         low SNR, rail and uniform samples, valid dropped at up to one in sixteen, extreme
                  targets and coefficients rewritten every 80 to 200 cycles during traffic, among
                  them the final target (−128, 127, 127, 127, 127), under which a second-sample error
                  of pattern 15 can exceed 1024 in magnitude
================  ===============================================================================

Every run checks all outputs and prints ``FIGURE early_latency_cycles``,
measured at the pins as the index of the last pair sampled before the edge
that loads ``pd_decision``, minus the pair's own index, plus 2.
``throughput_gbps`` is two bits for each ``fd_valid`` over the cycles from
the first to the last ``fd_valid``, in ns.

Identification register
-----------------------

The ``ID`` register of release 1.3 is an ECO on the frozen design (see the
specification's RTL freeze section), and so are its tests. The bench and
model patches of the ECO are applied with its RTL patch to a copy of the
frozen sources under ``build/id/src`` (``make id_src``), where the patched
model generates the copy's cases. The frozen design keeps release 1.1's
testbench and cases, and its twelve runs pass on the frozen RTL unchanged.
In the copy, every run reads ``ID`` in the first read slot after its initial
``aresetn``, and six runs add more ``ID`` operations:

=================  ==========================================================================================
run                ``ID`` operations in the copy
=================  ==========================================================================================
``workload``       read between reads of the other registers, then back to back with itself, ``PTARGET``,
                   the last ``COEF`` and ``0xF8``
``stalls``         reads answered in cycles with valid low, some of them back to back
``reset_core``     a read across the ``rst_n`` pulse and one after it
``reset_axi``      a write and reads in the first free slots after each pulse
``reset_pulse``    a read across the ``rst_n`` pulse and one after the ``aresetn`` pulse
``config``         writes with full, partial and empty strobes, each read back, a write and a read at the
                   same edge, the offsets ``0xFD`` to ``0xFF``, the six offsets one address bit away from
                   ``0xFC``, and every configuration register read back afterwards
=================  ==========================================================================================

The operations sit in free slots of the AXI channels, so no other operation
moves and the detector outputs of every run are the same as without them.
For the back-to-back reads, the patched master raises an operation's valids
once the previous one of its kind has transferred its address and data,
while that one's response is still out, so reads eight cycles apart run at
the slave's full rate. Line 6 of each ``meta.hex`` in the copy gives P, the
model's ``NUM_CLASSES``. Besides comparing each response with its expected
line, the testbench checks every ``ID`` read for ``0x5644``, P and ``0x13``
(``0x14`` in the 1 GHz grade's copy and ``0x15`` in the eight-class
derivative's, where ``eco/id/revision.py`` writes the product's revision
into the RTL, the bench, the model and its test) with OKAY, and every write
to ``0xFC`` for SLVERR. It prints
``MEASURED id_reads_checked`` and ``MEASURED id_writes_checked`` and fails
when a count falls short of the case.

The derivative's copy (``make DERIVATIVE=c8 id_src``) has its top level at
``NUM_CLASSES`` 8 and its cases generated at eight classes, the workload
with eight different coefficient sets, so every bench run, the stall run
and the power activity of the derivative exercise all eight classes (run
35: 16 of 16 bench items, and run 34's sign-off with gate-level simulation,
coverage and mutants on the copy).

The stall run replays ``workload`` and ``stalls`` on the RTL and on the
routed netlist of each design, the netlist from three random starting states
and from all ones. ``scripts/stall_run.py`` runs on the frozen netlist
(``make stall_run``), and with ``--sources build/id/src`` on the patched
netlist (``make stall_run_id``), where it fails unless every ``ID`` read of
the two cases is checked (14 and 33 reads). The sign-off command's
gate-level simulation runs all twelve runs on the synthesized and final
netlists of each design: the frozen design with its own sign-off
configuration, and the copy's synthesized netlist and the patched netlist
with the ECO's.

Because the sign-off command's mutant draw may miss the ``ID`` logic, the
ECO's sign-off configuration lists eight faults under ``tests/faults/``.
Each is a patch of the ECO's RTL patch. The sign-off command plants each in
a copy of the project, builds the patched sources again
(``make -f eco/id.mk id_src``), and requires the bench, which passes without
the fault, to fail with it.

===========================  ==========================================================
fault                        change in the ``ID`` logic
===========================  ==========================================================
``id_decode_index``          ``ID`` decoded at index 62 (``0xF8``) in place of 63
``id_decode_bit_stuck``      read index bit 3 (address bit 5) stuck at 1 in the decode
``id_block_code_bit``        bit 0 of the block code (``ID`` bit 16) inverted
``id_class_count_bit``       bit 0 of the class count (``ID`` bit 8) inverted
``id_revision_bit``          bit 0 of the layout revision inverted, giving ``0x12``
``id_read_slverr``           an ``ID`` read answers SLVERR
``id_write_okay``            a write to ``0xFC`` answers OKAY
``id_write_ptarget``         a write to ``0xFC`` also writes ``PTARGET``
===========================  ==========================================================

On the patched copy the twelve runs cover 99.36% of the lines and 97.83%
of the branches and catch 30 of 30 and 20 of 20 of the sign-off command's
mutants (``make id_function`` runs these checks alone), and the bench
catches all eight faults (the ECO's sign-off in run 19 and its release run,
run 20).

Checks in the RTL
-----------------

``vd_sram`` asserts that no macro is asked to read and write in one step, so
that the traceback banks and the delay line keep the single-port schedule of
the specification.
