.. ====================================================================
.. r10_eco_signoff.rst  Sign-off of the flow with the ECO stage
.. ====================================================================

==============================================
r10: sign-off of the flow with the ECO stage
==============================================

The build folder of r08 was taken forward to commit 05ef521 with
``make final``, on 8 threads. Synthesis, floorplan, placement and scan
were unchanged and kept; the clock tree (18 minutes, the wake register
now clocked at the tree mean), routing (22 minutes), the ECO stage
(30 minutes) and fill with GDS (3 minutes) were redone, because their
scripts had changed. The sign-off command then ran whole with
``--record`` (14 minutes), and the project's clock report beside it.

The ECO stage added 4 port buffers, repaired slew with 145 buffers,
inserted hold buffers with 25 ps of margin and 58 buffer stages on
scan-input paths, repaired setup with 60 ps of margin, moved 14,863
cells and routed the design again in full with no violation. From the
stage's own reports:

==========================  ==================  ==================
Figure                      Routed              After the ECO
==========================  ==================  ==================
Setup WNS at SS, failing    -101.4 ps, 260      -1.8 ps, 2
Setup TNS at SS             -7,242 ps           -3 ps
Hold WNS at SS, failing     -50.8 ps, 83        +17.8 ps, 0
Router violations           0                   0
==========================  ==================  ==================

The sign-off command, against r08:

==============================  ================  ================
Figure                          r08               r10
==============================  ================  ================
Setup WNS func SS, failing      -118 ps, 262      -1.8 ps, 2
Hold func SS / TT               -52 / -47 ps      met / met
Hold func FF, failing           -42 ps, 622       -10 ps, 17
Hold shift SS, TT, FF           -41 to -34 ps     -18 to -21 ps
Pins over the slew limit        260               0
Inputs with no buffer           3                 0
Wake register port skew, SS     134 ps            within 47 ps
Cell area (um2)                 10,682            11,726
Signal wire (mm)                589               612
Power (mW)                      90.0              90.5
==============================  ================  ================

The verdict was ``SIGNOFF FAIL hacc (not signed off): 25 passed;
failed: slack, clocks, electrical``, where every failed item but the
misses below was a pending row of r08 that no longer fails: hold at SS
and TT in func mode, slew, port buffers and the wake register's port
skew. DRC, LVS, IR drop, power, gate-level simulation, equivalence,
routing and the rest passed. The misses left:

- ``setup/func/SS: -0.001808 ns, u_readout.return_pair[0] to
  u_readout.g_beat[6].stored[43]; 2 of 20703 endpoints miss``. The
  60 ps margin of the ECO's repair fell 2 ps short after the reroute.
- ``hold/func/FF: -0.009999 ns, u_regs.g_window[2].value[11] to
  u_lane0.s3_time[15] SI; 17 endpoints``, clk_core scan paths.
- ``hold/shift/SS: -0.018197 ns, reg_wdata[0] to
  u_regs.access_wdata[0]; 49 endpoints`` (50 at TT, 67 at FF). The
  register port's inputs reach registers on the delayed clk_reg tree,
  and the flow repairs hold in func mode only.

The project's clock report on the ECO database met every target at
FF and TT. At SS it missed clk_core insertion (386 ps against 350),
the crossing path skew (88 ps against 80) and, in shift, scan_clk skew
(82 ps against 80), each by the bank RAM clock pins and the deepest
core leaves.

The project's other scripts (scan flush, four-state run, SLVT share,
utilization, idle power and the hand-off views) were not run again on
this layout; their latest figures are those of r08.

The pending list now holds exactly these misses. The command run again
on the same layout with that list, for the slack, clocks and
electrical groups only (``--only slack,clocks,electrical``), gave
``SIGNOFF PARTIAL hacc (not signed off): 2 passed; open: slack``:
electrical and clocks pass, and every slack miss is a pending row. The
other groups were not run again, so no whole OPEN verdict was taken on
this layout.
