Stall run on the RTL and the routed netlist
===========================================

In the stall run ``fe_valid`` drops on random cycles, at most one in eight.
Every output must stay bit-exact to the model, and the early-decision
latency, counted in valid cycles, must be the same as in a run without
drops. ``make stall_run`` runs the bench's ``stalls`` and ``workload`` cases
on the RTL and on a routed netlist (``CHECK_NETLIST``, by default
``6_final.v`` of the flow's build folder) and fails on any output that differs
from the model, on a latency that varies or differs from the workload's, and
on fewer than two final bits per valid cycle. The figures below are from the
routed netlist of run 7 (``build/flow/6_final.v`` of the clean checkout,
commit 53e851c), where ``make signoff`` ran the target among the own
checks; run 5's netlist gave the same figures.

Stall pattern
-------------

The ``stalls`` case comes from ``model/make_cases.py`` with seed 20250318.
The script builds the case again from the generator and stops if it differs
from ``tests/cases/stalls``, so the pattern below is the one simulated.

==================================  ============================
cycles after ``rst_n`` rises        2,803
dropped cycles                      349 (12.45%, 1 in 8.03)
single drops                        107
bursts of 2 to 5 cycles             69
longest burst                       5 cycles
``DELAY``                           200
==================================  ============================

Simulation
----------

Both designs run in Verilator 5.046 with the bench unchanged in what it
checks. The netlist is simulated with zero delay: the kit's combinational
cell models (RVT, renamed to LVT), the scan flip-flops of the scan check
without their 100 ps delay, and the bench's own ICG and SRAM models
(``tb/models``). Verilator settles the clock tree before any flip-flop loads,
so the zero-delay flip-flops do not race. The netlist runs from three random
starts (seeds 1 to 3) and from all ones, which also fill the SRAMs; the RTL
runs from zeros. A netlist run takes under a second, and building the
netlist bench 90 to 200 s at 4 threads.

At the end of every run the bench prints, as ``MEASURED`` lines, the valid
and dropped cycles it counted, the outputs it compared with the case and how
many differed, the lowest and highest early latency, and the final bits per
valid cycle between the first and the last ``fd_valid``. They are not
``FIGURE`` lines because the sign-off command records every figure against
``runs/signoff.csv``. With these prints the sign-off command's design, bench,
gatesim and record checks passed on run 5 (a copy of the configuration
pointing at ``build/flow_run5``), and the whole sign-off run of run 7
passed with them.

Results
-------

Every figure was the same on the RTL and in all four netlist starts (run 7)::

    design   start    case      bench  valid  dropped  pd compared  le compared  fd compared  mismatched pd/le/fd  early latency  bits/valid
    rtl      zeros    workload  pass   2499   0        2492/2492    2490/2490    1359/1359    0/0/0                8 to 8         2.0000
    rtl      zeros    stalls    pass   2451   349      2444/2444    2442/2442    1211/1211    0/0/0                8 to 8         2.0000
    netlist  random1  stalls    pass   2451   349      2444/2444    2442/2442    1211/1211    0/0/0                8 to 8         2.0000
    netlist  ones     stalls    pass   2451   349      2444/2444    2442/2442    1211/1211    0/0/0                8 to 8         2.0000
    stall_run: pass

==================================  ==================  ==================
figure (run 7 netlist)              ``workload``        ``stalls``
==================================  ==================  ==================
valid cycles                        2,499               2,451
dropped cycles                      0                   349
early decisions compared            2,492, 0 differ     2,444, 0 differ
loop-error words compared           2,490, 0 differ     2,442, 0 differ
final decisions compared            1,359, 0 differ     1,211, 0 differ
early latency, lowest and highest   8 and 8             8 and 8
final bits per valid cycle          2.0000              2.0000
==================================  ==================  ==================

The case holds 2,454 valid cycles after ``rst_n`` rises. The bench counts
from the third edge after ``rst_n`` is sampled high, and the last cycle of
the case is never sampled, so it counts 2,451. Its dropped cycles agree
with the pattern.

A broken netlist
----------------

To show that the target fails, the output buffer of ``le_timing[3]`` in a
copy of the run 5 netlist was replaced by an inverter (``INVx2``). Every
netlist run failed, the RTL runs passed, and make stopped with exit code 2::

    netlist  random1  stalls    FAIL   404    57       397/2444     395/2442     0/1211       0/395/0              8 to 8         -
    ERROR netlist random1 stalls: bench failed with 503 errors (...), 397 of 2444 pd outputs compared, 395 of 2442 le outputs compared, 395 le outputs differ from the model, ...
    stall_run: FAIL

The bench stops after 500 errors, so the counts of a failing run cover only
its first cycles (557 of 2,897 here).

Not checked
-----------

- Timing: the netlist runs with zero delay and no SDF. Timing is signed off
  by static analysis.
- The synthesized netlist, which the sign-off command's gate-level check
  simulates, is not run by this target.
- Only the one stall pattern of the case, at one ``DELAY`` (200 with drops,
  100 in the workload).
- The SRAM model writes the word as given, where the kit's model ORs it into
  the old word.
