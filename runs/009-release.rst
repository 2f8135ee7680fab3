Run 8: release 1.0
==================

Release 1.0 is commit 53e851c. On that commit, in the clone of run 7, ``make
signoff`` gave SIGNOFF PASS with every own check passing and the committed
abstract and Liberty views equal to those just built, and
``signoff run signoff/pewter_vd.toml --release -j 8`` on the same build
gave::

    signoff 1.6d: pewter_vd (block, asap7); logs in .../signoff/release2
    N/A   lock         there is no [locked copy beside the checkout], so nothing was compared
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 167 s
    PASS  drc          3 of 3 items passed, 780 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=0.043838 hold_slack_ns=0.004303 ...
    SIGNOFF PASS pewter_vd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A first release run on commit a263c9a, before the stall-run fix, had given
the same verdict. The lock item is not applicable in the clone, which has no
locked copy beside it. On the project's own checkout at the same commit,
``signoff lock`` and the lock item pass.

What the release holds: the RTL frozen at f7afe14, the flow that builds the
layout from it, the sign-off configuration with the locked limits, the
views under ``views/`` (the abstract and Liberty at SS and FF of run 7), the
integration notes, and runs 1 to 8 with their records.

Open at the release, with their reasons, as listed in the README: FF hold
of 4.3 ps into an SRAM pin, which rests on the typical-only SRAM view; 1,628
hold buffers; the ``aclk`` tree 19.9 ps later than ``clk`` at SS;
ACTIVE.LUP.1 not judged by the whole-die DRC; and routing that does not
repeat exactly between two builds of one commit.

The last of these was misread: routing repeats, and the two builds differed
from the clock-tree stage on, through one cell's orientation that the
mirroring step chose by the process's environment (see the correction in
the run 7 record and the run 9 record).
