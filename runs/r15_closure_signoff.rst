.. ====================================================================
.. r15_closure_signoff.rst  Clean run of the closure flow and sign-off
.. ====================================================================

=================================================
r15: clean run of the closure flow and its sign-off
=================================================

r15 is ``make signoff THREADS=8`` from a fresh clone of 17d4b01 with an
empty build folder, on the fixes that r12 and r13 called for: the
fitted wire model (r11), SRAM clock pins one tree level above the leaf
buffers, crossing delays 35 ps under the insertion limit, repair rounds
on the global route, constraints read again once parasitics are in,
shift-mode hold sessions with scan_en free, and ECO rounds until SS is
met once extracted. An earlier clone of f9c4210 (r14) stopped in its
first hold session on a missing variable and was started again as r15.
It ran from synthesis to GDS in 63 minutes.

1 Timing through the stages
===========================

The table below gives SS setup and hold at each point, in ps, with the
failing endpoints in brackets.

============================  ===============  ===============
Point                         Setup WNS        Hold WNS
============================  ===============  ===============
Tree, before repair           -285.8 (1,288)   -166.1 (569)
Tree, repaired                +21.5 (0)        -44.6 (7)
Global route                  -15.6 (8)        +4.6 (0)
Global route, round 1         -16.3 (2)        +10.4 (0)
Global route, round 2         +15.3 (0)        +10.4 (0)
Routed, extracted             -30.8 (10)       -8.0 (1)
ECO round 1, extracted        +6.8 (0)         +22.2 (0)
============================  ===============  ===============

After the tree, FF alone read -39.2 ps on 1,422 endpoints, repaired to
+0.6 ps. The ECO changed 888 cells in one round: 124 at SS, 761 hold
buffers at FF in func and 3 in shift. It freed the wires of 5,895
neighbouring cells and routed 11,288 nets again with no violation and
no DRT-1231 stop, and SS met setup and hold once extracted, so no
second round ran. The global route still read 46 ps better than the
routed, extracted design on the repaired paths, which the ECO closed.

2 Clock trees
=============

The own clock report on ``eco.odb`` met every target at every corner
and in both modes. The table below gives the SS figures against r10.

===============================  =========  =========  ======
Figure at SS                     r10        r15        Limit
===============================  =========  =========  ======
clk_core insertion, max          385.5      337.8      350
clk_core skew                    60.6       54.6       80
clk_div2 insertion, max          414.4      362.7      420
clk_div2 skew                    46.8       30.5       80
crossing path skew               88.1       54.3       80
scan_clk skew in shift           81.5       78.7       80
===============================  =========  =========  ======

At FF the crossing path skew was 42.3 ps and scan_clk skew 67.2 ps, at
TT 45.7 ps and 70.6 ps. Fed one level up, the bank SRAM clock pins no
longer end the divided trees (clk_div2 ends at 362.7 ps, 11 ps earlier
than in r12), so the crossing balance delayed 325 clk_core registers
in place of 416. scan_clk skew in shift meets its limit by 1.3 ps only.

3 Own scripts
=============

Every own script passed on the r15 layout:

- scan flush of the final netlist through all 16 chains, and the
  four-state reset run;
- SLVT 4.39% of the cells (limit 35%) and utilization 60.99%;
- latency 15 cycles awake and 16 from idle (limit 18), and close delay
  40 cycles, on the RTL and on the final netlist without delays;
- idle power 0.609 mW against 24.183 mW at full load, standard cells
  at TT, a ratio of 2.52% (limit 15%).

4 Sign-off
==========

The whole sign-off run on the layout passed 27 checks. Setup at SS
(+6.8 ps), hold in func at every corner, electrical, clocks, DRC, LVS,
IR drop, power and the bench and netlist simulations all passed. It
failed two checks. The first was ``rebuilt``, because ``views/`` still
held the r10 views, and ``make views`` of this run replaced them
(4a58b70). The second was ``slack``, on three pending rows that no
longer fail and on hold in shift mode:

::

    fail hold/shift/SS: -0.000744 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 2 of 20700 endpoints miss
    fail hold/shift/TT: -0.010157 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 46 of 20700 endpoints miss
    fail hold/shift/FF: -0.01315 ns (at least 0), reg_wdata[22] to u_regs.access_wdata[22]$_DFFE_PP_/D; 48 of 20700 endpoints miss

Cell area was 10,773 um2 and wire 598 mm.

With the views and the pending list of 4a58b70, the whole sign-off run
was repeated on the same layout (``signoff run signoff/hacc.toml -j 8
--record``). ``rebuilt`` then passed, 5 of 5, and the verdict was:

::

    SIGNOFF OPEN hacc (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, levels, faults, record

5 Shift-mode hold on the register port's inputs
===============================================

These paths run from the register port's inputs, held by the tester in
shift, to the core's access registers behind the root clock gate. Their
budget counts from the register nearest the mean scan_clk arrival. The
flow's shift sessions with scan_en free read hold at FF as +9.0 ps on
the r15 layout, where sign-off read -13.2 ps, and left them unrepaired.
A report from ``reg_wdata[22]`` alone showed the sign-off's -13.2 ps
once, and later searches in the same setting found no path from that
port. Two trials on the r15 layout did not make the session's search
see them. In the first, the budgets were given from the mean scan_clk
arrival as a number (195.2 ps at FF), and the session read +11.0 ps.
In the second, the wake unit's inputs, which gate the clock ahead of the
reference register, were taken off the reference. That showed their
own paths but still no failing path from the register port. With those,
three attempts (r12, r15 and the trials) have missed this item in the
flow's own timing. The next run (r16) gives the 48 access registers'
D pins fixed delay stages in the ECO, sized from the sign-off figures.
