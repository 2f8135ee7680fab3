Pewter-VD design review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second reading of the plan against the
requirements found four more cases (R2-1 to R2-4). Each row gives the failing
case, its severity, the fix in the design, and the test or run that covers it.
A covering test marked *pending* has not run yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Final path metrics spread by up to 254 and candidates by up to 381, so a
       9-bit compare of candidates wraps and the worse path wins (252 bit
       errors in 1,900 on target 8, 24, 32, 24, 8 with a shift of 6).
     - high
     - The final ACS decides each compare by the sign of a 10-bit sum of the
       sign-extended 9-bit path-metric difference and the branch-metric
       difference. The 4-state compare stays 9-bit.
     - Bench run ``dr1`` (reset target, noise-free data) and the model's
       self-check of the compare at 254 + 127.
   * - DR-2
     - With ``DELAY`` = 512 the final ACS runs about 525 steps on unwritten
       delay-line words, and gate-level runs from random and all-ones memory
       disagree with any model.
     - high
     - Live flags hold every stage after the delay-line output at its reset
       value until pair 0 reaches it. The traceback's first period starts
       with pair 0's decision word, merge from period 1, decode from period 3.
     - Bench runs ``delay_min``, ``delay_max`` and ``reset_core`` on RTL,
       and every run on the synthesized netlist from three random starts and
       all ones (sign-off's gatesim), on the synthesized and the routed
       netlists (run 5).
   * - DR-3
     - Sample port registers enabled by the registered valid load the invalid
       pair and lose the next one (valid 1, 0, 1).
     - high
     - The sample and valid port registers load in every cycle, and the
       registered valid enables everything after them.
     - Bench run ``stalls`` (single drops and bursts).
   * - DR-4
     - Port registers behind a clock gate arrive one gate delay late, outside
       the 30 ps window around the mean.
     - high
     - No port register is gated. Holding port registers recirculate through
       a multiplexer, and the valid copies sit by their pin.
     - Sign-off clocks check on the routed design (run 5): port registers
       within 26.4 ps of the mean at every corner.
   * - DR-5
     - ``scan_en`` held in both modes leaves the shift-to-capture change
       untimed and the gated registers untimed in shift.
     - medium
     - ``scan_en`` is held by case analysis only in ``func``. It is a timed
       input in ``shift`` and in the flow's SDC.
     - Sign-off timing in ``shift`` at SS, TT and FF (run 5: setup +6.46 ns,
       hold +7.7 ps) and the scan shift simulation of the routed netlist.
   * - DR-6
     - A reset tree of depth d keeps ``bvalid`` and ``rvalid`` high for d + 1
       cycles into ``aresetn``, and a short pulse lets an access complete and
       then be cleared.
     - medium
     - The valid and ready outputs clear one edge after the reset port
       register samples the reset low, no port accepts a transfer until the
       tree is released, and the minimum pulse is 4 cycles.
     - Bench runs ``reset_core``, ``reset_axi`` and ``reset_pulse``.
   * - DR-7
     - The plan's middle band started near 71% while the west strip sat at 26%.
     - medium
     - The delay-line column stands just east of a 20 um west strip, and the
       core is sized for 53% from the synthesized netlist.
     - Floorplan check in CI (53.23% at 1.5:1) and the placement density map.
   * - DR-8
     - A one-stage preliminary metric takes about the whole period at SS.
     - medium
     - Two metric stages and four survivor pairs from the start, so the early
       latency is 2 + 2 + 4 = 8.
     - ``FIGURE early_latency_cycles`` on every bench run, and placed timing.
   * - DR-9
     - A gate driving 64 flip-flops gives up to 116 ps of clock slew against
       60 ps.
     - medium
     - ``vd_gated_reg`` puts at most 32 flip-flops behind one strong gate.
     - Sign-off clocks check (run 5): 33.2 ps worst clock-pin slew at TT.
   * - DR-10
     - With the decision word registered before its write, the last write of
       a period meets the first merge read of the same bank.
     - medium
     - All three traceback pointers count periods at the decision-word stage,
       so the banks of one step always differ.
     - The assertion in ``vd_sram`` on every bench run, and the workload
       across several period boundaries.
   * - R2-1
     - With ``bready`` registered at the port, ``bvalid`` can fall no earlier
       than the edge after the transfer, so a master that holds ``bready``
       high takes a second response. ``rready`` alike.
     - high
     - ``bready`` and ``rready`` feed the next-state logic of the
       ``bvalid`` and ``rvalid`` port registers directly.
     - The bench's AXI master holds ready high on most operations and checks
       one response per transfer.
   * - R2-2
     - Releasing every final stage at the step when the first entry reaches
       the filter lets three stages of filter output from old samples into
       the path metrics.
     - high
     - Each stage has its own live flag, set when its input stage holds pair
       0 (see DR-2).
     - Bench runs ``reset_core``, ``delay_min`` and ``delay_max``.
   * - R2-3
     - The plan does not say whether the first ``pd_valid`` marks pair 0 or the
       first of six reset-filled outputs.
     - medium
     - ``pd_valid`` and ``le_valid`` first rise with pair 0's results, and the
       earlier loop errors are never shown.
     - Every bench run checks the first outputs after each reset.
   * - R2-4
     - The loop errors have no defined sign, target or combination of the two
       samples, so a front end can close its loops with the wrong sign.
     - medium
     - The specification gives all three as sample minus ideal value, on the
       preliminary target, summed over the pair (halved for gain and
       baseline), with their shifts and saturation.
     - Every bench run compares the ``le_`` outputs with the model.

Suspected items
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - handling
     - covered by
   * - Synthesis merging the ``fe_valid`` copies and reset-tree registers.
     - The registers and their always blocks carry a keep attribute.
     - The synthesized netlist keeps all ten valid copies and every
       reset-tree register.
   * - The 350 ps insertion cap with a gate level at the leaves.
     - Shallow trees, gates at the leaves.
     - Insertion-delay script and sign-off (run 5): 219 ps (clk) and 243 ps
       (aclk) mean at SS.
   * - Hold padding between the two clock trees.
     - Both trees are built to one target.
     - Sign-off hold at FF (run 5): +7.7 ps with 1,531 hold buffers, most on
       scan paths.
   * - Loop errors reaching the front end two steps after the early
       decisions.
     - Stated in the interface document.
     - Every bench run checks the ``le_`` cycle.
