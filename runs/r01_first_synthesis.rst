.. ====================================================================
.. r01_first_synthesis.rst  First synthesis at full size
.. ====================================================================

==============================
r01: first synthesis (349e36b)
==============================

The whole RTL was synthesized with ``flow/synth.tcl`` at SS against
LVT and RVT cells, PENDING_ENTRIES at the planned 4, and timed with
ideal clocks against ``constraints/func.sdc``.

The netlist held 99,996 cells (10,368 flip-flops, 11,661 um2), twice
the planned placed size. A hierarchical count put 61,840 cells in the
16 banks (3,865 each) and 19,420 in the four lanes. Timing missed by
226 ps:

=========  ===========  =================  ===================================
Clock      WNS (ps)     Failing endpoints  Worst group
=========  ===========  =================  ===================================
clk_core   -167         1,131              link answer through slot control
clk_div2   -226         2,562              queue head to bank pending entries
clk_div4   -195         95                 drift hand-over from clk_core
=========  ===========  =================  ===================================

The worst path ran from the queue's read pointer on clk_core through
the head multiplexer, the compare of two heads against every pending
entry, the increment adders and the free-entry choice into the bank's
pending registers on clk_div2 (35 cells), all inside the single clk_core
period that the crossing allows.

The fix followed in the RTL. Each queue now shifts so its heads come
from registers, the bank captures the raw heads into a clk_div2 input
stage, and the merge and commit run inside clk_div2 with 1882 ps. The
link answer uses registered marker verdicts, the drift tracker captures
its hand-over on clk_div4 first, and the counters carry in two halves.
The sweep of the reference model gave 3.46 hits per cycle at two
pending entries, so PENDING_ENTRIES was set to 2, the value nearest the
placed-cell plan.
