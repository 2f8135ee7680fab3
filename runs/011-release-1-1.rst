Runs 10 and 11: release 1.1 from a clean checkout
=================================================

Run 10 is ``make -j 3 signoff`` in a fresh clone with an empty ``build/``
(a new link to an empty folder), an empty ``HOME`` and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. The flow's tools run in
their own fixed environment (``env -i``). Thread counts are those of the
scripts: OpenROAD at 4 threads, detailed routing at 8, the DRC deck in 5
windows at a time, the sign-off command at ``-j 8``; ``-j 3`` lets make run
the DRC, the views and the reports side by side once the final database
exists.

The clone was made at commit 05f1d1f. Its make built synthesis, the
floorplan, placement and scan stitching, and was stopped in global routing
for the two findings of run 9 (a critical flip-flop loading a scan wire, and
hold repair answering a global-route estimate). The clone was then brought
to commit c024c51 and ``make -j 3 signoff`` run again: the stages up to scan
stitching were up to date by their input hashes, and the clock-tree stage
and everything after it were built. The stages that were kept read the same
files at both commits.

Result
------

The sign-off command, run by the make with ``--record``, gave::

    signoff 1.6d: pewter_vd (block, asap7); logs in build/signoff/pewter_vd
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no [locked copy beside the checkout], so nothing was compared
    PASS  rebuilt      3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 100 s
    PASS  crossings    4 of 4 items passed, 107 s
    PASS  parasitics   3 of 3 items passed, 124 s
    PASS  electrical   13 of 13 items passed, 124 s
    PASS  slack        36 of 36 items passed, 128 s
    PASS  corners      11 of 11 items passed, 130 s
    PASS  lvs          7 of 7 items passed, 193 s
    PASS  macros       7 of 7 items passed, 206 s
    PASS  constrained  19 of 19 items passed, 239 s
    PASS  exceptions   3 of 3 items passed, 239 s
    PASS  clocks       16 of 16 items passed, 239 s
    PASS  sdc          21 of 21 items passed, 239 s
    PASS  bench        16 of 16 items passed, 281 s
    PASS  routing      6 of 6 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 321 s
    PASS  gatesim      24 of 24 items passed, 365 s
    PASS  power        4 of 4 items passed, 384 s
    PASS  drc          3 of 3 items passed, 475 s
    PASS  ir           2 of 2 items passed, 494 s
    PASS  mutants      2 of 2 items passed, 517 s
    PASS  rtl          7 of 7 items passed, 528 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_early_latency_cycles=8 bench_throughput_gbps=1.7007 synth_cells=53447 die_area_um2=18025 core_area_um2=16632 cell_area_um2=6858 wire_length_um=2.7736e+05 power_mw=39.433 period_ns=1.176 setup_slack_ns=0.054655 hold_slack_ns=0.008122 timed_endpoints=19818 exceptions=1 excepted_endpoints=0 early_latency_spread_cycles=0
    SIGNOFF PASS pewter_vd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

Every own check passed::

    check_x_reset: pass
    check_slvt: pass
    check_utilization: pass
    check_views: PASS
    check_scan: pass
    check_hold: PASS, func at FF
    check_clock_tree: pass, limit 350 ps
    check_hold: PASS, shift at FF
    check_floorplan: clean
    stall_run: pass
    check_floorplan: clean

Before and after
----------------

Run 7 is release 1.0 (commit 53e851c), run 10 release 1.1. Figures marked
sign-off come from the sign-off run of each; the others from the flow's
reports named beside them.

================================  ========================  ========================  ==========================
figure                            run 7                     run 10                    source
================================  ========================  ========================  ==========================
setup at SS, func                 +43.8 ps                  +54.7 ps                  sign-off
setup at TT / FF, func            +376.1 / +471.5 ps        +382.2 / +469.2 ps        sign-off
hold at SS / TT / FF              +21.9 / +13.4 / +4.3 ps   +19.2 / +14.6 / +8.1 ps   sign-off, both modes
setup at SS, shift                +6.430 ns                 +6.390 ns                 sign-off
FF hold, SRAM input pins          +4.3 ps                   +26.8 ps                  make report_hold
FF hold, other endpoints          +5.8 ps                   +8.1 ps                   make report_hold
hold buffers                      1,628                     680                       make report_hold
clk / aclk mean at SS             218.0 / 237.9 ps          216.0 / 239.4 ps          sign-off
latest with derate at SS          257.4 / 262.8 ps          257.5 / 265.2 ps          check_clock_tree
SRAM clocks at SS                 208.9 to 232.5 ps         142.8 to 160.8 ps         final timing report
port-register skew                25.8 ps                   22.8 ps                   sign-off
port-register distance            5.29 um                   5.29 um                   check_floorplan, routed
clock-pin slew at TT              34.5 ps                   42.7 ps                   sign-off
IR drop, worst rail               0.87%                     0.98%                     sign-off
cell area                         6,927.3 um2               6,858.0 um2               sign-off
placed cells                      54,197                    53,252                    sign-off
utilization, routed               54.81%                    54.40%                    check_utilization
wire length                       273,186 um                277,359 um                sign-off
global-route wire                 352,820 um                356,638 um                route stage log
SLVT cells                        6                         25                        check_slvt
power at SS                       39.49 mW                  39.43 mW                  sign-off
whole-die DRC, all stock          55,497                    55,567                    make drc
worst fe_valid copy path, SS      +522.1 ps                 +444.8 ps                 make report_valid_copies
================================  ========================  ========================  ==========================

Power by group at SS on the workload run, in mW, from the sign-off power
check (its figures ``clock_power_mw`` and the like):

==============  ===========  ===========
group           run 7        run 10
==============  ===========  ===========
clock                 3.480        3.504
sequential            4.458        4.498
combinational        10.984       10.861
macro                20.568       20.570
leakage               1.360        1.353
total                39.489       39.433
==============  ===========  ===========

Leakage is counted within the groups above as well as on its own line.

Hold buffers by class
---------------------

From ``make report_hold`` (excerpt in ``runs/reports/hold_buffers.txt``).
"After tree" counts the buffers that global-route repair added.

==================  =======  ===========  =======  ===========
class               run 7    after tree   run 10   after tree
==================  =======  ===========  =======  ===========
input port          177      8            176      8
SRAM pin            167      0            71       0
scan hop            766      55           82       8
scan and logic      119      4            9        3
functional          399      3            342      73
all                 1,628    70           680      92
==================  =======  ===========  =======  ===========

Why the rest remain:

- Input port (176). Every minimum input delay is 0 against the mean clock
  arrival, so data from the pin reaches a port register through its port
  buffer in about 15 ps at FF, while the register needs it after its own
  clock (up to 22.8 ps from the mean), the 8 ps uncertainty, its hold time
  and the flow's 10 ps repair margin: about two buffers for each of the 80
  timed input ports.
- SRAM pin (71). The SRAM's hold time is 50 ps, and repair gives its inputs
  24 ps of uncertainty for the 20 ps margin that its typical-only view
  needs. The SRAMs are clocked 55 to 73 ps before the flip-flops' mean at SS
  (run 10), which covers most of it; the shortest paths from a flip-flop to
  an SRAM pin still take a buffer.
- Scan hop (82, and 9 on SI and logic). A hop between groups may lose up to
  4 ps of skew (the ordering window) plus the spread within its group; the
  hops that start or end a split group, the ones whose estimate moved after
  repair, and 11 that global-route repair added.
- Functional (342). Short paths between flip-flops on different leaves,
  where the clock skew (45.6 ps at SS, 27.9 ps at FF over all ``clk``
  registers, run 10) exceeds the flip-flop's clock-to-output less its hold
  time; 73 of them were added at global route, where wires had lengthened.

Run 11: the release run
-----------------------

Release 1.1 is commit 3766130: the flow of c024c51, the views of run 10
(111098b) and its sign-off record. Run 11 is ``signoff run
signoff/pewter_vd.toml --release -j 8`` in the project's own checkout at
that commit, on run 10's build (the checkout's ``build/`` pointed at the
clone's build folder, the release run given its own output folder). Every
check of the run passed, the lock among them, since the locked copy lies
beside this checkout; excerpt::

    signoff 1.6d: pewter_vd (block, asap7); logs in build/signoff/release11
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 191 s
    PASS  drc          3 of 3 items passed, 588 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=6858 ... power_mw=39.433 period_ns=1.176 setup_slack_ns=0.054655 hold_slack_ns=0.008122 ...
    SIGNOFF PASS pewter_vd: 30 passed; not applicable: frozen, antenna, levels, faults

The 30 that passed are run 10's 28 and the lock and the record; nothing
failed and nothing was left open. The documents and records
follow in the next commit, which also corrects a comment in
``flow/cts.tcl`` (no change in function); a build of that commit redoes the
clock-tree stage and those after it by the input hashes.

Not run
-------

No timing-annotated gate simulation was run: the netlist simulations are
zero-delay, and timing rests on the static analysis. ACTIVE.LUP.1 is not
judged on the whole die (see the run 6 record).
