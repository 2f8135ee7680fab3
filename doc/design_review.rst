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
     - The specification gives gain and baseline as sample minus ideal value
       (the front end subtracts them) and timing as the Mueller and Müller
       detector, positive for an early sampling phase (the front end adds
       it), all on the preliminary target, summed over the pair (halved for
       gain and baseline), with their shifts and saturation.
     - Every bench run compares the ``le_`` outputs with the model. No bench
       run closes a loop on them, so the signs rest on the formulas.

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

Eight-class derivative
----------------------

The derivative's plan (specification, section "Eight-class derivative") was
reviewed after its first synthesis and floorplan, before placement, by one
reviewer who had only the requirements and the plan. Findings C8-1 to C8-12
follow. Where a finding asked for what the project already does outside the
plan, the fix is a statement in the plan and the row names the check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C8-1
     - The plan names no verification at eight classes. A fault that shows
       only at P = 8 (a class index that wraps at 4) would pass, and a power
       workload with equal coefficients would understate the multipliers'
       activity.
     - high
     - The plan states that every bench case is generated at P = 8, with
       eight different coefficient sets in the workload, that the stall run
       repeats on the RTL and the routed netlist at P = 8 with every ``ID``
       read checked, and that power takes the P = 8 workload's activity.
     - ``signoff run signoff/pewter_vd_c8.toml --only lock,design,bench``
       (run 35: 16 of 16 bench items, throughput 1.7007 Gb/s, early
       latency 8) and, at release, the full sign-off and ``stall_run_id``.
   * - C8-2
     - Hold looked left to an optional ECO in the functional mode, with no
       chain count and no number for the reroute allowance.
     - high
     - The plan states that hold is repaired after the clock tree and on the
       global-route estimate in both modes (the flow leaves ``scan_en``
       free), to 10 ps over the flow constraints (26 ps on SRAM inputs),
       and that an ECO, if needed, repairs to 26.4 and 11.4 ps (20 and 5 ps
       plus the 6.4 ps the grade's reroute moved hold). Chains: seven on
       ``clk`` and one on ``aclk``. SRAM figures are marked as estimates.
     - ``check_hold`` in both modes and sign-off hold at FF on the routed
       derivative.
   * - C8-3
     - The ``aclk`` to ``clk`` paths have no stated constraint. Taken at
       2,353 and 1,176 ps the clocks would drift 1 ps a cycle, and the two
       trees differ by about 23 ps.
     - medium
     - The constraints define ``aclk`` at twice the ``clk`` period from the
       same source, edge-aligned, and sign-off takes the two as related
       clocks. The crossing paths are a path class of their own
       (register file to coefficient copies).
     - ``make DERIVATIVE=c8 report_classes`` and sign-off timing in both
       directions at SS and FF.
   * - C8-4
     - Insertion was quoted as a mean against a 350 ps cap, and the port
       registers' clock arrival and the ``fe_valid`` enable paths had no
       stated budget.
     - medium
     - The latest insertion with derate is held to 350 ps by the project's
       clock-tree check, port registers to 30 ps of skew by sign-off, the
       ``fe_valid`` enable paths are a path class, and the integration
       notes give the insertion per corner and the Liberty views carry it.
     - ``check_clock_tree`` and sign-off clocks on the routed derivative.
   * - C8-5
     - Setup repair was not tied to the +30 ps target, the SLVT bound was
       not stated, and "class" meant both path groups and pattern classes.
     - medium
     - The plan states the repair margins of each stage and the SLVT bound
       (25% of cells, counted by the project's check), and says "path
       class" for a group of paths and "pattern class" for P.
     - ``check_slvt`` and sign-off's setup goal (+30 ps).
   * - C8-6
     - The plan gave the filter-output paths about 210 ps more at 850 MHz
       than at 1 GHz; the periods differ by 176 ps.
     - low
     - Corrected to 176 ps; the derivative's own placed slack is reported.
     - Run 33 (placed classes).
   * - C8-7
     - The plan's flip-flop breakdown adds to 720, the table to 696, and
       all added area was given to the filter bank.
     - low
     - The plan gives the registers and clock gates by unit from the placed
       database (716 = 696 flip-flops and 20 gates). The middle's width
       (106.2 um, from the macro edges and halos) stands.
     - ``scripts/report_units.tcl`` on run 33's placement.
   * - C8-8
     - The macro stacks sit 1.3 um above the core's centre, so the channel
       between the east banks might miss the ``fd_`` pins.
     - low
     - No change: the stacks follow the macro's floorplan rule (the lower
       bank rounded to the 8-row grid, the upper bank 16 rows above it,
       rounded up). The ``fd_`` pins (y = 57.6 to 59.6 um) lie in the
       channel between the banks (57.1 to 62.6 um).
     - ``check_floorplan`` (port registers within 10 um) on the placed and
       routed derivative.
   * - C8-9
     - The 45 mW power estimate was not derived, and half of it is SRAM
       power from a typical-only model.
     - medium
     - The plan derives 43 mW by scaling the standard cells' 18.87 mW by
       their area, and marks SRAM power as an estimate.
     - Sign-off power at SS on the P = 8 workload.
   * - C8-10
     - The grid's M5 straps were read as supply below M8.
     - medium
     - Not changed: the supply pins and mesh are on M8 and M9, and the M1
       and M2 rails with the M5 straps are the cells' and SRAMs'
       connections to it, as on the signed-off macro. Signals stay on M1
       to M7. Static IR is run again on the derivative with 1.0 mW per
       SRAM.
     - Sign-off routing, grid and IR checks on the derivative.
   * - C8-11
     - No register map for classes 4 to 7, the ID revision looked like a
       second parameter, and the hand-off items (cell name, pin and supply
       positions, outline limit) were not listed.
     - medium
     - The interface document maps ``COEF``\ *c* at ``0x10`` + 4\ *c* for
       every class. The revision is a property of the layout and is written
       into the copy with the class count. Both products keep the cell name
       ``pewter_vd`` (they are alternatives, never in one library). The
       outline is a goal of the derivative's configuration, and the
       integration notes give its outline, pins and supply.
     - The bench's ``ID`` and ``config`` runs at P = 8 (run 35); sign-off's
       ``die_area_um2`` goal.
   * - C8-12
     - Two configurations in one repository read as a comparison study.
     - medium
     - Not changed: the derivative is a product of its own beside the
       released four-class macro, built from the same sources by the
       parameter.
     - \-
