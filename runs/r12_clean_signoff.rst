.. ====================================================================
.. r12_clean_signoff.rst  Clean run of the reworked tree, route and ECO
.. ====================================================================

=========================================================
r12: clean run of the reworked tree, route and ECO stages
=========================================================

r12 is ``make signoff THREADS=8`` from a fresh clone of 9e66e16 with an
empty build folder. Against r10 it changed five things: the clocks carry
their tree latencies during placement, the trees and leaf gates are
SLVT, slew and capacitance are repaired after the tree and on the
global route, setup and hold are repaired on the global route ahead of
detailed routing, and hold at FF and in shift mode is repaired in
sessions that load one corner and one mode (``flow/hold.tcl``). The ECO
now routes only the nets of its changed cells and of their neighbours.

1 Timing through the stages
===========================

The table below gives SS setup and hold after each stage, in ps.

=========================  =========  ========  =======  ========
Point                      Setup WNS  Failing   Hold WNS Failing
=========================  =========  ========  =======  ========
Tree, before repair        -292.7     900       -169.8   358
Tree, repaired             +19.3      0         -44.7    10
Global route               -113.2     104       +16.2    0
Global route, repaired     -29.0      13        +13.9    0
Routed, extracted          -71.1      44        -16.5    1
ECO, extracted             -18.7      12        +28.4    0
=========================  =========  ========  =======  ========

With FF alone loaded, hold after the tree read -41.0 ps on 1,566
endpoints and was repaired to -0.1 ps. The same kind of database read
-100.0 ps on 827 endpoints at FF in r10, with SS loaded beside it, so
the single-corner sessions no longer repair the 50 to 60 ps that the
divided clocks took from SS.

The ECO changed 1,340 cells (206 at SS, 1,134 hold buffers at FF), freed
the wires of 8,732 neighbouring cells and routed 15,964 nets again in
one detailed route with no violation and no DRT-1231 stop. r10 had
moved 14,863 cells and routed the whole design again.

2 Clock trees
=============

The own clock report on ``eco.odb`` gave the following at SS, against
r10.

===============================  =========  =========  ======
Figure at SS                     r10        r12        Limit
===============================  =========  =========  ======
clk_core insertion, max          385.5      343.2      350
clk_core skew                    60.6       61.7       80
clk_div2 insertion, max          414.4      374.1      420
crossing path skew               88.1       58.8       80
scan_clk skew in shift           81.5       90.8       80
===============================  =========  =========  ======

Every func target was met at SS, FF and TT. In shift, scan_clk skew
missed at SS (90.8 ps) and TT (80.2 ps), and its latest sink was the
bank 11 SRAM clock pin, also the latest divided sink in func. The
crossing balance had delayed 416 clk_core crossing registers into the
window below that late end, up to 343 ps. SLVT is 4.3% of the cells.

3 Sign-off
==========

The whole sign-off run passed 27 checks and failed slack. Hold at FF in
func passed, so its pending row was stale. The tool's lines:

::

    fail setup/func/SS: -0.018728 ns (at least 0), u_readout.return_pair[0]$_SDFFE_PP0N_/QN to u_readout.g_beat[3].stored[43]$_SDFF_PP0_/D; 12 of 20703 endpoints miss
    fail hold/shift/SS: -0.004065 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 11 of 20700 endpoints miss
    fail hold/shift/TT: -0.013512 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 48 of 20700 endpoints miss
    fail hold/shift/FF: -0.017752 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 48 of 20700 endpoints miss

Cell area was 10,785 um2 and wire 599 mm. The own scripts passed apart
from the clock report (scan flush, four-state reset run, SLVT 4.3%,
utilization 61.0%, latency 15 and 16 cycles, idle power).

4 Causes and fixes
==================

- The shift hold misses were invisible to the flow for two reasons.
  The constraints pick each port budget's reference register when they
  are read, and the post-tree stages read them before any parasitics.
  OpenSTA also passes no clock edge through a clock gate whose SE pin
  is held at 1, so in shift every register behind a gate (access_wdata
  among them) was untimed in the flow's session, which read +25.8 ps
  where sign-off read -4.1 ps. The stages now read the constraints again
  after their parasitics, and the shift sessions leave scan_en free.
  Read so, the same database shows -6.8 ps in the flow.
- The SRAM clock pins were the latest sinks of the divided trees, so
  they set the crossing window and the shift skew. They are now fed one
  tree level above the leaf buffers, and crossing delays stop 35 ps
  under the insertion limit instead of 20.
- One repair round on the global route read +15 ps inside the resizer
  and -29 ps once the new cells were legalized and their nets rerouted.
  A second round on that database reached +15.0 ps (a trial on the r12
  tree checkpoint), so the stage repeats up to three rounds.
- The ECO read +15.2 ps on its estimate and -18.7 ps once its nets were
  routed and extracted, on the readout beat registers. The ECO now
  repeats its repair and route on the extracted result, up to three
  rounds.
