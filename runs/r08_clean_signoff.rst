.. ====================================================================
.. r08_clean_signoff.rst  First make signoff from a clean checkout
.. ====================================================================

====================================================
r08: first ``make signoff`` from a clean checkout
====================================================

``make signoff`` ran on a fresh clone of commit 0414f91 with an empty
build folder, on 8 threads. It rebuilt the design from the RTL to the
GDS in 55 minutes (synthesis 1, floorplan 1, placement 3, scan 2, clock
tree 21, routing 25, fill and GDS 2), then ran the project's scripts
and the sign-off command (15 minutes). The RTL is the frozen RTL with
the registered busy flags of the wake unit (commit 13c51ac), and the
clock tree stage is the balanced one of the r07 trials.

The clock tree now meets most of its targets. The project's clock
report on the routed design at SS:

=================  =========  =========  ========  ===================
Clock              min (ps)   max (ps)   skew      result
=================  =========  =========  ========  ===================
clk_core           320.2      379.7      59.5      insertion > 350
clk_div2           364.7      407.5      42.8      met
clk_div4           330.6      334.3      3.7       met
clk_reg            323.3      325.8      2.5       met
crossing paths     320.2      407.5      85.2      path skew > 80
scan_clk (shift)   345.2      421.5      76.3      met
=================  =========  =========  ========  ===================

FF and TT met every target. Against r05 the table below shows the same
figures before and after.

==============================  ================  ================
Figure (SS)                     r05 and r06       r08
==============================  ================  ================
clk_core insertion, skew (ps)   469, 96           380, 60
clk_div2 insertion (ps)         519               408
Crossing skew (ps)              132               85
scan_clk skew, shift (ps)       414               76
Setup WNS (ps), failing         -139, 271         -118, 262
Hold WNS func SS (ps), failing  -77, 388          -52, 47
Hold WNS func FF (ps), failing  -56, 1,127        -42, 622
Global route overflow           0                 0
Router violations               0                 0
Signal wire (mm)                566               589
Cell area (um2)                 10,723            10,682
==============================  ================  ================

The scan flush of the final netlist passed on all 16 chains, the
four-state reset run passed, SLVT was 2.3% of cells, utilization
60.7%, latency 15 cycles awake and 16 from idle, and the idle power
ratio 0.0199. The hand-off views were written.

The sign-off command gave ``SIGNOFF FAIL hacc (not signed off): 25
passed; failed: slack, clocks, record; open: electrical``. What failed:

- ``slack``: ``setup/func/SS: -0.11798 ns, u_regs.access_addr[2] to
  u_regs.read_data[28]; 262 of 20703 endpoints miss``. The register
  port's read multiplexer decodes the address through a BUFx2 that
  drives nine loads with a 261 ps slew and an AND5x1 with 297 ps, which
  the tree stage's repair did not reach. Hold misses remain at every
  corner in both modes, worst ``scan_in[9]`` to the first register of
  its chain (-52 ps at SS, 47 endpoints; 622 at FF), because hold
  repair leaves the scan-input paths about 20 ps short.
- ``clocks``: the wake register captures hit_valid and so counts as a
  port register. Delayed only until its input met setup, it was clocked
  448 ps at SS against a mean of 314 ps, over the 47 ps allowed.
- ``electrical``: 260 pins over the 320 ps slew limit at SS, and
  scan_in 5, 12 and 14 reach a flip-flop with no buffer.
- ``record``: setup, hold and wire length moved from the recorded r06
  figures, and two pending rows (the shift-mode output hold and port
  skew on scan_out[4]) no longer fail, since clk_reg is now aligned to
  the core mean.

The fixes went into the next run: the wake register is clocked at the
tree mean, and a scripted ECO stage on the routed design adds the port
buffers, repairs slew, hold and setup, and routes again.

With the misses of this run written into ``signoff/pending`` (and the
two shift-mode rows that now pass removed), a second whole run of the
sign-off command with ``--record`` on the same layout, from commit
05ef521, gave ``SIGNOFF OPEN hacc (not signed off): 25 passed; open:
slack, clocks, electrical``, with the figures above, which
``runs/signoff.csv`` now holds. Mutants were 29 of 30 in that run,
with the sharper bank cases of the bench.
