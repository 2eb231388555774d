.. ====================================================================
.. r05_first_route.rst  First routed design and GDS of the frozen RTL
.. ====================================================================

==================================================
r05: first routed design and GDS of the frozen RTL
==================================================

The clock-tree database of r04 was routed with ``flow/route.tcl`` and
finished with ``flow/final.tcl`` (commit 136595b, 8 threads). Global
routing on M2 to M7 used 28% of the resources with no overflow and
708 mm of wire in 4 minutes. Detailed routing took 25 minutes, from
19,490 violations after the first pass to none after the fifth. Fill,
the netlist, DEF and the GDS (streamed by KLayout with the platform's
layer map, cells kept as instances, the bank macros as empty cells)
followed in under two minutes.

Slack from extracted parasitics, each corner in one session with both
loaded:

=======  ==============  =========  ========  =============  ==========  ========
Corner   Setup WNS (ps)  TNS (ps)   Failing   Hold WNS (ps)  TNS (ps)    Failing
=======  ==============  =========  ========  =============  ==========  ========
SS       -139.1          -9,290     300       -84.6          -15,193     634
FF       +221.7          0          0         -163.8         -89,979     1,306
=======  ==============  =========  ========  =============  ==========  ========

Routing itself closed: no overflow and no router violation. Timing did
not, for the causes of r04, which routing did not change: the
unbalanced tree (clk_core skew 281 ps, bank RAM clock pins at 550 ps)
sets both the setup misses across the clk_core and clk_div2 crossings
and the hold misses that repair could not absorb with its 2,482
buffers. The sign-off run on this database is the next record.
