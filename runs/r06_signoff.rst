.. ====================================================================
.. r06_signoff.rst  Whole sign-off run on the first routed design
.. ====================================================================

==================================================
r06: whole sign-off run on the first routed design
==================================================

``signoff run signoff/hacc.toml --record`` read the layout of r05 (die
217.08 x 144.72 um, 10,723 um2 of cells, 566 mm of signal wire) in both
modes at SS, TT and FF with extracted parasitics. It took 16 minutes on
8 cores. The verdict was SIGNOFF FAIL: 24 checks passed and four
failed.

The passing checks include bench (3.469 hits per cycle), coverage,
mutants (27 of 30 and 20 of 20), gatesim on the synthesized and final
netlists, equivalence and the RTL match (with scan held off), structure,
size, crossings apart from one item, placement, macros, grid, routing,
IR drop, power (89.0 mW with the macros' stated power), DRC on 66 of the
die's 330 windows, LVS by metal tracing, corners, parasitics, sdc,
constrained, exceptions and the outline goals.

The failing items, as the tool printed them:

- ``slack``: ``setup/func/SS: -0.13912 ns ... u_regs.access_addr[1] to
  u_regs.read_data[22]; 271 of 20701 endpoints miss``; hold misses in
  both modes at every corner, worst ``output_hold/shift/SS: -0.19013
  ns ... u_regs.reg_rdata[20] to scan_out[4]`` and ``hold/func/FF:
  -0.056387 ns ... u_queue1.inc[0][8] to u_bank1.stage_inc[0][8]; 1127
  of 20695 endpoints miss``.
- ``clocks``: ``port_skew/shift/SS/scan_clk: 0.29853 ns (at most 0.25)``
  on the register that ends the clk_reg chain.
- ``electrical``: ``slew/func/SS: 176 pins over; worst 0.4124 ns (at
  most 0.32)`` and one scan input without a port buffer.
- ``crossings``: the clk_reg chain's last register to ``scan_out[4]``
  had no entry. It is now listed, and the check passes on the same
  layout.

The project's own scripts on the same layout: the scan shift
simulation flushed all 16 chains of the final netlist (704, 586, 213,
51 and 37 stages per domain, each arriving after exactly its length),
the four-state run of the final netlist left no control output unknown
after reset, SLVT was
1.9% of cells, utilization 60.8%, latency 15 cycles, and the idle power
ratio 0.020 (0.42 mW against 21.2 mW at TT). The clock report missed
its targets: clk_core skew 96 ps and insertion 469 ps at SS, clk_div2
insertion 519 ps, crossing skew 132 ps, scan_clk skew 414 ps in shift.

Every miss stands in ``signoff/pending`` with its figure. The setup
misses cross from the register port's address into its read
multiplexer and from the queues into the banks, and the hold misses sit
on the same crossings and on scan paths: all follow from the tree's
insertion and skew, which are the next work.

A second whole run (``--record``, commit 7ac940b), with that crossing
listed and the misses above in ``signoff/pending``, gave ``SIGNOFF OPEN
hacc (not signed off): 25 passed; open: slack, clocks, electrical``,
with the same figures, which ``runs/signoff.csv`` now holds.
