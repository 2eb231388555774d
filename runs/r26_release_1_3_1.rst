.. ====================================================================
.. r26_release_1_3_1.rst  Release 1.3.1: ECO hold check in every
..                        session, clk_core insertion, repeatable views
.. ====================================================================

==================================================================
r26: release 1.3.1, ECO hold check, clk_core insertion and views
==================================================================

Release 1.3 (run r25) was not signed off. One scan path missed hold at
FF and TT after the ECO, clk_core reached its latest register 0.4 ps
beyond the 350 ps insertion limit, and the SS timing model of a fresh
clone did not repeat the main build's. Release 1.3.1 mends all three in
the flow alone. The RTL, testbench patches, constraints and every stage
up to the route are release 1.3's, so run r26 starts from run r25's
routed database, whose fingerprints it keeps.

1 Causes and repairs
====================

1.1 Hold after the ECO's route
------------------------------

An ECO round repairs setup, slew and hold at SS, then hold at FF in
func, at SS in shift and at FF in shift, each in a session of its own,
and routes the changed nets with their neighbours. In run r25 the
FF session lifted every hold path to at least +5.8 ps on the route's
extraction, among them ``u_link2.head_data[9]`` QN to
``u_regs.g_walk[27].segment[16]`` SI at +34.0 ps. The ECO's route then
rerouted 11,386 nets, this path among them, and on the ECO's own
extraction it read -9.5 ps at FF. ``flow/eco.sh`` read only the SS
line of that extraction before deciding on another round, so the
flow stopped with the miss.

Each round now ends with a check session for every hold session's
corner and mode (``flow/eco_check.tcl``), on the round's own database
and extraction, and the next round starts while any of them, or setup
or hold at SS, misses. The next round repairs on that extraction.

1.2 clk_core insertion
----------------------

The tree stage delays clk_core at its crossing registers by
BUFx2_ASAP7_75t_L stages, so that they lie within the crossing window
below the divided clocks. It stops adding stages to a group whose
arrival is within 35 ps of the limit, but judges the arrival at the
stage's input, and one stage adds 35 to 40 ps at SS. In run r25, 17
such stages of the readout's beat registers ended between 340 and
350.4 ps, all 131 clk_core registers later than 340 ps were behind one
of them, and the latest was ``u_readout.g_beat[1].stored[34]``.

The ECO's first repair session now resizes every such stage that
drives a clk_core register arriving later than 340 ps at SS (the
limit less ``ECO_LATENCY_MARGIN``, 10 ps) to BUFx4f_ASAP7_75t_L, in
place. On run r25's final database, resizing the latest stage alone
moved its registers from 350.4 to 338.2 ps (BUFx3 gave 342.1, BUFx4
347.2, BUFx5 341.4). The tree stage itself is unchanged, because a
change there would rebuild the layout from the tree on.

1.3 Repeatable timing models
----------------------------

``write_timing_model`` writes a pin's timing groups in an order that
can change between sessions; in run r25's fresh clone ``reg_req`` and
``reg_we`` had their checks against clk_reg and clk_core in the
opposite order, with the same values. ``flow/views.tcl`` now sorts each
run of timing groups in a pin by related pin, timing type and text
after writing the model. On run r25's two SS models, the main build's
and the fresh clone's, the sorted files are byte-equal, and each
sorted file holds the same lines as before.

1.4 Testbench
-------------

Two checks were added as ``patch/tb_1_3_1.patch``, applied after
release 1.3's patches. ``scan_ahead`` (reset run, seed 21) lets one link
end scan s and send scans s+1 and s+2 while another has not begun s,
then resets the core, so that the link's count stands two beyond the
block's number. Its ``hit_ready`` must stay low with its eight words
unaccepted until scan s+1 starts, and every hit of scans s to s+3 is
read back. ``idle_status`` now reads STATUS while an ended link holds
the next scan's start marker with no hit offered and the back end idle,
and expects the idle bit low. First errors on a copy with the scan
hold removed from ``hit_ready`` and on one with the surviving mutant of
runs r24 and r25 (``!data_busy`` stuck at 1 in ``datapath_idle``):

::

    ERROR link 1 two scans ahead: hit_ready 1, 8 of 8 held words left
    ERROR STATUS.idle with a start marker held in a link register: read 0x000002d7, idle expected 0

Seeds 1 to 16 of each fail on their fault and pass on release 1.3's
RTL. The whole bench (12 runs) passed in 50.2 s on the patched copy.

2 Layout run
============

``make final`` in the main build, at 8 threads. The keys of every stage
up to the route were unchanged, so only the ECO and final stages ran
(from 08:15); the 11 stages synth to route kept run r25's fingerprints.
Slack at SS with 5% derates, in ps, on each round's extraction:

==========================  =========  =========  =========  =========
Reading                     SS setup   SS hold    FF hold    FF hold
                            func       func       func       shift
==========================  =========  =========  =========  =========
Route (run r25)             -24.4      -9.3       -          -
ECO round 1 (run r25)       +2.5       +6.7       -9.5       -9.5
ECO round 1 (run r26)       +2.3       +6.6       -9.5       -9.5
ECO round 2 (run r26)       +17.0      +30.1      +9.7       +9.7
==========================  =========  =========  =========  =========

SS hold in shift read +6.6 ps after round 1 and +30.1 ps after round 2.
Round 1 resized 17 crossing stages and changed 863 cells in all (789 of
them in the FF hold session); round 2 changed 46. Each round's route
stopped once on DRT-1231 and routed on its second attempt (round 1:
``u_regs.g_window[2].value[13]`` SI, as in run r25; round 2:
``u_bank2.rmw_inc[13]`` SE), with 0 router markers. The ECO ended at
10:25 and the GDS was written by 10:33. The views stage then wrote the
LEF and pin order unchanged and new timing models
(``runs/r26_fingerprints.txt``).

3 Sign-off, own scripts and fresh clones
========================================

3.1 Main build
--------------

A first ``signoff run signoff/hacc.toml -j 6 --record`` on this layout
and the project's own scripts (``make scan-sim xprop clock_report
own-targets``, at 4 threads) were started in the main build at 14:17
and stopped at the end of that session, the sign-off after ``rebuilt``
(5 of 5, the committed views against the build's), ``lock``, ``size``,
``structure``, ``equiv``, ``placement``, ``design``, ``crossings`` and
``lvs`` had passed, and the own scripts before ``power-ratio`` had
printed. It wrote no line to ``runs/signoff.csv``.

The own scripts that had ended all passed: scan flush of the 16 chains,
the four-state reset (STATUS 0x00000003), latency 15 and 16 cycles and
close delay 40 cycles on the RTL and the final netlist, SLVT share
4.22%. The clock report met every target at every corner and mode:

::

    ss     func   clk_core      6411     287.0     338.7      51.6      61.1  met
    ss     func   clk_div2      2376     329.1     362.8      33.7      43.6  met
    ss     func   crossing      2830     291.5     362.8      59.8         -  met
    ss     shift  scan_clk      9037     303.7     374.6      70.9      61.1  met

clk_core insertion fell from 350.4 to 338.7 ps and its skew from 63.4
to 51.6 ps; the crossing skew stayed at 59.8 ps. In the next session
``make power-ratio utilization`` ran in the main build. Its first try
failed to link the power simulation, whose object folder the stopped
run had left half built; with ``build/power/sim_6_final`` removed it
passed:

::

    POWER PASS 6_final netlist, extracted parasitics, TT: idle over full-load power, standard cells only, 0.587 mW / 23.638 mW = 0.0248, limit 0.15
    UTIL PASS utilization 60.91 % within 50 to 70 %

``signoff run signoff/hacc.toml -j 6`` (without ``--record``) then ran
on the main build from 16:18 to 19:41 and gave SIGNOFF FAIL:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  rebuilt      5 of 5 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 74 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  design       14 of 14 items passed, 238 s
    PASS  lvs          7 of 7 items passed, 455 s
    PASS  placement    4 of 4 items passed, 1344 s
    PASS  equiv        6 of 6 items passed, 1483 s
    PASS  electrical   13 of 13 items passed, 3560 s
    PASS  parasitics   3 of 3 items passed, 3561 s
    PASS  slack        36 of 36 items passed, 3564 s
    PASS  corners      11 of 11 items passed, 3564 s
    PASS  crossings    14 of 14 items passed, 3612 s
    PASS  bench        17 of 17 items passed, 3635 s
    PASS  grid         7 of 7 items passed, 3657 s
    PASS  exceptions   3 of 3 items passed, 4584 s
    PASS  constrained  19 of 19 items passed, 4584 s
    PASS  clocks       19 of 19 items passed, 4584 s
    PASS  sdc          22 of 22 items passed, 4585 s
    PASS  coverage     3 of 3 items passed, 5068 s
    PASS  macros       11 of 11 items passed, 5768 s
    PASS  routing      5 of 5 items passed, 5878 s
    PASS  power        4 of 4 items passed, 6023 s
    PASS  gatesim      24 of 24 items passed, 6151 s
    PASS  ir           2 of 2 items passed, 6312 s
    PASS  rtl          6 of 6 items passed, 6450 s
    PASS  drc          3 of 3 items passed, 6522 s
    PASS  mutants      2 of 2 items passed, 6635 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    PASS  faults       8 of 8 items passed, 4521 s
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL hacc (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, antenna, levels

``record`` compared the run's figures with ``runs/signoff.csv``, which
held release 1.2's (run r24). Two lay outside 2%:

::

    fail excepted_endpoints: 774, recorded as 758 (within 0.02)
    fail wire_length_um: 5.7371e+05, recorded as 5.8921e+05 (within 1.18e+04)

Both follow release 1.3's new route (run r25), which this layout
keeps: its wires are shorter, and its 16 exceptions reach 16 more
endpoints. The two figures were written into ``runs/signoff.csv`` by
``signoff run signoff/hacc.toml --only routing,exceptions --record``
(``routing`` 5 of 5 and ``exceptions`` 3 of 3 passed,
``wire_length_um=5.7371e+05``, ``excepted_endpoints=774``). The file's
other figures for ``hacc`` stay those of run r24, which this run met
within 2%. No whole sign-off run has been made with the new figures.

Slack at the sign-off's corners and modes, in ps (worst path of each
report):

======  ===========  ==========  ============  ===========
Corner  Setup, func  Hold, func  Setup, shift  Hold, shift
======  ===========  ==========  ============  ===========
SS      +17.0        +30.1       +806.2        +30.1
TT      +167.0       +16.8       +884.5        +16.8
FF      +218.6       +10.0       +900.5        +9.7
======  ===========  ==========  ============  ===========

The worst setup path runs from ``u_regs.access_addr[1]`` to
``u_regs.read_data[14]``; the worst hold path at FF from
``u_bank6.stage_addr[0][10]`` to ``u_bank6.pend_addr[0][10]``. The
mutants check caught 30 of 30 in the full draw and 20 of 20 in the
control draw (two set aside by rule and redrawn, two equivalent), so
``data_busy``, which survived in runs r24 and r25, is now caught.
Static drop 2.57% on VDD and 2.46% on VSS, as in run r25.

With release 1.3's planted faults, the ``faults`` check alone
(``signoff run --only faults``, before the testbench patch) had passed
8 of 8, ``ready_reset`` included, in 3,803 s.

3.2 Fresh clone of the flow
---------------------------

A fresh clone of b04cf7e (empty build folder and ``HOME``), whose flow,
patches and constraints are this release's, ran ``make final views``
from 09:30 to 13:24 beside the main build. All 20 stages, synth to gds
and the views, gave the main build's fingerprints
(``runs/r26_fingerprints.txt``), and its ECO printed the same readings:

::

    ECO round 1: hold WNS -9.5 ps at ff in func, extracted
    ECO round 2: setup WNS 17.0 ps, hold WNS 30.1 ps at SS in func, extracted
    ECO round 2: hold WNS 9.7 ps at ff in func, extracted

3.3 make signoff from a fresh clone of the release
--------------------------------------------------

A fresh clone of a0ea187, with ``build`` linked to an empty folder and
an empty ``HOME``, ran ``make signoff`` from 16:18, beside the main
build's sign-off until 19:41. Its stages ended at these times: synth
16:20, floorplan 16:22, place 16:31, scan 16:32, tree 16:51, global
route 17:00, route 17:50, ECO 17:52 to 20:07 (two rounds; each round's
route stopped once on DRT-1231, on the same pins as in the main build,
and routed on its second attempt), GDS 20:08, clock report 20:12 to
20:20, views 20:46 to 20:50. All 20 stages, synth to gds and the views,
wrote run r26's fingerprints (``runs/r26_fingerprints.txt``; compared
with ``diff``), and its ECO printed the main build's readings.

Every own script passed, with the main build's figures: scan flush of
the 16 chains, four-state reset (STATUS 0x00000003), the clock report
(every target met at SS, TT and FF in both modes; clk_core insertion
338.7 ps at SS), SLVT share 4.22%, utilization 60.91%, latency 15 and
16 cycles and close delay 40 on the RTL and the final netlist, idle
power 2.48%.

Its ``signoff run signoff/hacc.toml -j 8 --record`` started at 20:50.
By 21:45, when this record was written, it had printed:

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  crossings    14 of 14 items passed, 185 s
    PASS  design       14 of 14 items passed, 249 s
    PASS  lvs          7 of 7 items passed, 462 s
    PASS  equiv        6 of 6 items passed, 1487 s
    PASS  electrical   13 of 13 items passed, 1924 s
    PASS  parasitics   3 of 3 items passed, 1927 s
    PASS  slack        36 of 36 items passed, 1929 s
    PASS  corners      11 of 11 items passed, 1929 s
    PASS  grid         7 of 7 items passed, 3082 s

The line of ``lock``, which did not apply in the clone (it found no
copy of the locked limits to compare with), is left out above. The run
had not ended, so neither its verdict nor ``make
release-fingerprints`` is known, and the ``runs/signoff.csv`` that it
writes in the clone was not taken into the project.

4 Throughput at two and eight pending entries
=============================================

The bench's workload run (``+test=workload +seed=N``, the workload of
the specification, section 12.1) was built with Verilator from the
release's patched copy, and once more from a copy with the default of
``PENDING_ENTRIES`` in ``hacc.sv`` set to 8, and run for seeds 1 to 64
on each. All 128 runs ended with BENCH PASS. Hits per cycle over the
15,000-cycle window:

===============  ===================  ===================
PENDING_ENTRIES  Peak on a boundary   Peak in one word
===============  ===================  ===================
2                2.629 to 2.693       2.010 to 2.097
8                3.176 to 3.303       2.794 to 2.844
===============  ===================  ===================

Seeds 1 to 16 repeat run r25's figures (2: 2.630 to 2.688 and 2.018
to 2.097; 8: 3.186 to 3.229 and 2.796 to 2.840). The lowest runs at
eight entries are seed 49 on a boundary (3.176) and seed 26 in one
word (2.794); at two, seed 60 (2.629, boundary) and seed 34 (2.010,
one word). The specification (section 12.1) gives as floors 2.6 and
2.0 at two entries, and 3.15 and 2.75 at eight, each below every run
here; a floor is not proven by 64 seeds, and 2.0 lies 0.010 under the
lowest.

5 Not done or not checked
=========================

- Release 1.3.1 is not signed off. Its sign-off in the main build
  failed ``record`` on two figures recorded for release 1.2's layout,
  and the throughput goal is open. The two figures were recorded anew,
  but no whole sign-off run has been made since.
- ``make signoff`` from a clean checkout of a0ea187 had not ended when
  this record was written (section 3.3), so the release has no run of
  that target to its end.
- ``runs/signoff.csv`` holds run r26's wire length and excepted
  endpoints and run r24's other figures for ``hacc``; a whole run with
  ``--record`` would renew them all.
- The tree stage still adds crossing stages by the arrival at their
  input, so a new tree would need the ECO's resize again.
- The scan-ahead case reaches the hold only through one core reset with
  a late link; STATUS.idle is checked only with a word held in a link
  register, since the lanes' and drift tracker's busy times are a few
  cycles, too short to see across a register read.
- The floors of the specification's section 12.1 rest on 64 seeds at
  each setting; 2.0 at two entries lies 0.010 under the lowest of them.
