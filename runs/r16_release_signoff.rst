.. ====================================================================
.. r16_release_signoff.rst  Register port hold ECO and the release run
.. ====================================================================

===================================================
r16: register port hold ECO and the release sign-off
===================================================

r16 is the r15 build (a fresh clone of 17d4b01) taken to 3ba1c22 by
``git pull`` and ``make signoff THREADS=8`` in the same folder. The
commits in between changed only the ECO stage, so every stage up to
routing kept its key and its r15 result, and the ECO, final and later
steps ran again. A fresh clone of the release commit has not been
built.

1 Change
========

Sign-off of r15 missed hold in shift on the paths from reg_addr and
reg_wdata into the core's access registers, by up to 13.2 ps at FF, and
the flow's shift sessions did not find those paths (r15, section 5).
The ECO now gives the D pin of each of the 48 access registers three
BUFx2 delay stages in its first round, about 36 ps at FF. In func these
paths are bounded at 8,941 ps, so their setup has ample room.

2 ECO
=====

The first round added 144 delay stages and changed 1,032 cells in all.
It freed the wires of 6,214 neighbouring cells and routed 11,647 nets
again with no violation and no DRT-1231 stop. SS met setup by 5.7 ps
and hold by 21.2 ps once extracted, so no second round ran.

3 Clock trees and own scripts
=============================

The own clock report met every target at every corner and in both
modes. At SS clk_core reached 337.2 ps (limit 350) with 54.1 ps of
skew, clk_div2 362.9 ps with 30.4 ps, the crossing path skew was
54.9 ps and scan_clk skew in shift 78.9 ps (limit 80). The scan flush,
the four-state reset run, SLVT share (4.38%), utilization (61.03%),
latency (15 and 16 cycles, RTL and netlist), close delay (40 cycles)
and the idle power ratio (0.610 mW against 24.183 mW, 2.52%) passed.

4 Sign-off
==========

The whole sign-off run passed every timing check at SS, TT and FF in
both modes, with worst setup +5.7 ps and worst hold +1.7 ps. It failed
only on the three pending rows of r15, which no longer fail, and on
``rebuilt``, because ``make views`` had rewritten the timing models
from the new layout:

::

    fail pending/hold/shift/SS: nothing fails under the pending row hacc:slack:hold/shift/SS: remove the row
    SIGNOFF FAIL hacc (not signed off): 27 passed; failed: slack, rebuilt; not applicable: frozen, antenna, levels, faults, record

Cell area was 10,784 um2 and wire 598 mm. The views and the layout
picture of r16 and an empty pending list were committed (34e2d10), and
the whole sign-off run was repeated on the same layout at that commit.

The repeated run passed every check:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 261 s
    SIGNOFF PASS hacc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures: setup +5.7 ps and hold +1.7 ps worst, IR drop 2.24%,
power 91.1 mW at TT (75.7 mW of it the SRAM macros' estimate), 84,363
cells in the final database, 99.6% of lines and 98.3% of branches
covered, and 29 of 30 and 20 of 20 mutants caught.

``signoff run signoff/hacc.toml -j 8 --release`` on the same layout
and commit then passed too, its record check comparing the figures with
``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hacc: 30 passed; not applicable: frozen, antenna, levels, faults

