.. ====================================================================
.. r02_first_placement.rst  First placement of the full netlist
.. ====================================================================

========================================
r02: first placement (RTL during rework)
========================================

The flow ran through placement on a netlist taken while the RTL rework
of r01 was in progress, so no commit holds its RTL. The die came out at
226.80 x 151.20 um from 9,939 um2 of cells and 7,303 um2 of macros at
53%, with 91,327 placed cells including 5,050 taps.

=========  ========  ========  ========
Clock      WNS (ps)  TNS (ps)  Failing
=========  ========  ========  ========
clk_core   -27.3     -164.0    26
clk_div2   -19.9     -33.1     5
clk_div4   +9.7      0         0
=========  ========  ========  ========

Global routing found no overflow (24% usage, M2 44%). The clk_div2 miss
ran from the core reset register to the read-modify-write registers of
bank 2: one register on the free-running clock fanned out to all 16
banks within the 941 ps of a crossing. Each bank now registers the core
reset on clk_div2 first. The clk_core miss was the lane's multiply,
which the rework had already split.
