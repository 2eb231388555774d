.. ====================================================================
.. r13_wire_model_signoff.rst  Clean run with the fitted wire model
.. ====================================================================

==============================================
r13: clean run with the fitted signal wire model
==============================================

r13 is ``make signoff THREADS=8`` from a fresh clone of 05dcd95, which
differs from r12 only in the signal wire model fitted in r11 and in
freeing the clock nets of a cell that stops the ECO's router. It ran
beside r12, 25 minutes behind it.

1 Timing through the stages
===========================

With the placement estimate closer to extraction, placement and the
tree stage repaired the long nets that r12 left to the global route.
The table below compares SS setup at each point, in ps, with the
failing endpoints in brackets.

===========================  ==============  ==============
Point                        r12             r13
===========================  ==============  ==============
Tree, repaired (estimate)    +19.3 (0)       +21.5 (0)
Global route                 -113.2 (104)    -48.0 (11)
Global route, repaired       -29.0 (13)      -19.1 (2)
Routed, extracted            -71.1 (44)      -33.4 (18)
ECO, extracted               -18.7 (12)      -0.7 (3)
===========================  ==============  ==============

The gap between the global route and extraction after its repair stayed
at 14 ps (r13) to 42 ps (r12) on the repaired paths, which the ECO then
had to close.

2 ECO route
===========

The ECO changed 1,282 cells (128 at SS, 1,154 hold buffers at FF, none
in shift) and freed the wires of 9,101 neighbouring cells. The first
detailed route stopped in its first pass, after 30 seconds:

::

    [ERROR DRT-1231] Pin u_regs.g_walk\[20\].segment\[30\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin u_queue14.inc\[3\]\[4\]$_DFFE_PP_/SI does not have access point

Both are scan inputs of flip-flops. The stage read both pins from the
log, freed every net of their two cells and routed again. Why these
two pins lost their access points was not examined further. The
second route ended with no violation in 13 minutes, on 16,613 nets.

3 Sign-off
==========

The clock report gave the same picture as r12. Every func target was
met at every corner (clk_core 345.8 ps at SS, crossing path skew
57.6 ps), and scan_clk skew in shift missed at SS (91.6 ps) and TT
(80.7 ps).

The whole sign-off run failed slack only. Hold at FF in func and in
shift at SS passed, so their pending rows were stale. The tool's lines:

::

    fail setup/func/SS: -0.000497 ns (at least 0), u_regs.access_addr[1]$_DFFE_PP_/QN to u_regs.read_data[21]$_SDFFE_PP0P_/D; 1 of 20703 endpoints miss
    fail hold/shift/TT: -0.008306 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 41 of 20700 endpoints miss
    fail hold/shift/FF: -0.013325 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 48 of 20700 endpoints miss

The causes and fixes of the shift misses and the scan_clk skew are
those of r12.
