.. ====================================================================
.. r03_placement.rst  Placement of the trial netlist
.. ====================================================================

===================================
r03: placement of the trial netlist
===================================

The RTL of commit 5a76944 (PENDING_ENTRIES 2) went through synthesis,
floorplan and placement with the flow of commit 362bb24
(``make place``, 8 threads, about 13 minutes).

Synthesis gave 72,786 cells (8,980 flip-flops, 8,715 um2). At 53% of
cells and macros the floorplan sized the die at 217.08 x 144.72 um and
the core at 212.76 x 140.40 um. Placement with buffering, repair and
tap cells left 80,353 cells (9,964 um2) at 57.8% utilization. Timing
at SS with ideal clocks, scan flip-flops, clock gates, 5% derates and
the specification's uncertainty:

=========  ========  ========  ========
Clock      WNS (ps)  TNS (ps)  Failing
=========  ========  ========  ========
clk_core   +16.0     0         0
clk_div2   +19.3     0         0
clk_div4   +20.4     0         0
clk_reg    +11030    0         0
=========  ========  ========  ========

The closest clk_core paths end at the walk registers and the crossbar's
FIFO counts, the closest clk_div2 paths at the banks' registered room
flags. Global routing from the placement found no overflow, with 42%
usage on M2 and 40% on M3. ``check_floorplan.tcl`` passed every item
(macro sides and orientations, keep-outs, pin sides, layer limit, every
flip-flop a scan flip-flop), and the early sign-off run passed lock,
placement, constrained, exceptions and sdc.

Not judged in this run: hold, which waits for the clock tree, and the
shift mode's timing, which OpenSTA leaves untimed behind clock gates
whose test enable is held at 1.
