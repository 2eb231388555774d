.. ====================================================================
.. r07_clock_tree_balance.rst  Clock-tree balance trials on r04's input
.. ====================================================================

==============================================
r07: clock-tree balance trials (not yet in use)
==============================================

Four trials of the clock-tree stage ran on the scan-stitched database
of r04, in a build folder of their own, to find what balances the tree.
They changed only the stage script and were judged at the tree stage,
with the project's clock report on estimated M5 clock wires. None of
them is routed, and the committed stage is still that of r04.

Each change came from a path or latency report:

- The root gate (ICGx2) gave a 100 ps slew and cost the first stage
  60 ps; an ICGx4 replaces it.
- The 138 leaf gates became ICGx2 LVT cells, faster and in the flavour
  of the tree buffers.
- The wake register that drives the root gate's enable was placed
  beside the gate and clocked with it from the scan mux output, and the
  builder's two buffers on the gate's own clock were removed.
- The free-running registers were being delayed to the gated tree's
  mean, and their chain was shortened to within 15 ps of it.
- A fanout limit of 10 during the build shortened the 100 to 150 um
  branch nets. A BUFx16f beside each bypass mux cut the divided trees'
  110 ps root slew, clk_div4 was delayed at its root by six stages, and
  the bank RAM clock buffers became BUFx12f.

Figures at SS before (r04) and after the fourth trial:

==============================  ================  ====================
Figure                          r04               Fourth trial
==============================  ================  ====================
clk_core latency, skew (ps)     389 to 471, 83    330 to 380, 50
clk_div2 latency, skew (ps)     484 to 548, 64    379 to 420, 40
clk_div4 latency, skew (ps)     310 to 334, 24    345 to 348, 3
Crossing skew, worst path (ps)  115               88
Setup WNS, failing (SS)         -129.6, 178       -215.2, 9
Hold WNS, failing (SS)          -183.2, 632       -37.5, 18
Setup WNS, failing (FF)         -134.7, 1         +57.0, 0
Hold WNS, failing (FF)          -164.9, 1,216     -90.7, 776
Hold buffers                    2,482             6,076
==============================  ================  ====================

The trial was not taken into the flow, for one new miss: with the wake
register clocked at the root, its input (the block's busy reduction
from the bank and queue flags, about 900 ps of logic) misses setup by
215 ps. Curing it needs a registered stage in the idle detection, which
must keep the stop cancelled when a hit is taken on the blocking edge,
so it is an RTL change that needs its own idle and wake runs. The
project's clock report also counts that register in clk_core's skew
and must leave it out. Insertion stays 30 ps over on clk_core and
clk_div2 is at its limit, so the crossing endpoints' delay cap also
needs raising.
