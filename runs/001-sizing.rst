Run 1 and 2: sizing by NUM_CLASSES
==================================

The first synthesis of the whole RTL (``make synth``, NUM_CLASSES 8, commit
d25249f) gave 68,249 cells, well above the 50,000 the customer estimated. The
filter bank and the branch metrics dominate: the unit syntheses gave about
20,700 cells for the filter at 8 classes and 24,000 for the branch metrics,
where the plan expected 18,000 and 21,000. About 30% of all cells are
inverters that Yosys adds when it maps adders onto ASAP7's majority and XOR
cells. That run was also placed (WNS +85.2 ps, TNS 0 at SS).

After the datapath was retimed (commit 30325af) the sweep was made with the
flow's own synthesis script, one build folder per value
(``make synth NUM_CLASSES=N FLOW_BUILD=build/size_pN``, commit f7afe14):

==============  =========  ======================  ===========
NUM_CLASSES     cells      area (um2, Liberty)     flip-flops
==============  =========  ======================  ===========
4               53,453     8,535.6                 3,775
8               63,270     9,754.4                 4,471
16              82,584     12,163.7                5,875
==============  =========  ======================  ===========

Four classes come nearest 50,000 cells, so the macro is built with
NUM_CLASSES 4. The size check's limit is 1.5 times the locked figure of
66,700, so every value would pass it; the choice follows the customer's
estimate. The bench cases were regenerated for four classes and all runs
pass.
