.. ====================================================================
.. r04_clock_tree.rst  First clock tree of the frozen RTL
.. ====================================================================

=========================================
r04: first clock tree of the frozen RTL
=========================================

The frozen RTL (ac6cdef) was placed (setup WNS +16.0 ps at SS with
ideal clocks), stitched into 16 chains and given its clock trees with
``flow/cts.tcl`` in its first form, 8
threads, 17 minutes. The trees were built from the root structure at
the south edge centre, with the SRAM clock pins hung on the register
trees afterwards, then one round of crossing balance, setup repair at
SS and hold repair at SS and FF.

The tree is not balanced. Latency and skew at SS after the tree:

=========  ==========================  =========  ==============
Clock      Latency, min to max (ps)    Skew (ps)  Target
=========  ==========================  =========  ==============
clk_core   190 to 471                  281        80, at most 350
clk_div2   337 to 773                  436        80, at most 420
clk_div4   246 to 540                  294        80, at most 420
clk_reg    52 to 107                   54         80
=========  ==========================  =========  ==============

Slack after repair (2,482 hold buffers):

=======  ==============  =========  =============  =========
Corner   Setup WNS (ps)  Failing    Hold WNS (ps)  Failing
=======  ==============  =========  =============  =========
SS       -129.6          178        -183.2         632
FF       -134.7          1          -164.9         1,216
=======  ==============  =========  =============  =========

The causes read from the paths: the free-running clock's few hundred
sinks (wake, register handshake, reset synchronizers) were balanced to
the gated tree at about 430 ps, so the wake register that drives the
root gate's enable is clocked 360 ps after the gate it controls; the
bank RAM clock pins reach 550 ps, past the 420 ps limit; and leaf gates
of the core tree spread its sinks by 280 ps. The FF setup miss is the
clk_reg chain's last stage on a scan_out pin, which crosses to
clk_core; func.sdc now bounds it like the other clk_reg crossings.
These are the work of the next tree.
