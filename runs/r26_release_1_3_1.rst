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

3 Sign-off, own scripts and fresh clone
=======================================

``signoff run signoff/hacc.toml -j 6 --record`` on this layout and the
project's own scripts (``make scan-sim xprop clock_report
own-targets``, at 4 threads) were started in the main build at 14:17.
By 14:44 the sign-off had passed ``rebuilt`` (5 of 5, the committed
views against the build's), ``lock``, ``size``, ``structure``,
``equiv``, ``placement``, ``design``, ``crossings`` and ``lvs``, and
nothing had failed. Its other checks (``slack``, ``drc``, ``bench``,
``mutants`` and the rest) had not ended when this record was written,
so release 1.3.1 has no sign-off verdict.

The own scripts that had ended all passed: scan flush of the 16 chains,
the four-state reset (STATUS 0x00000003), latency 15 and 16 cycles and
close delay 40 cycles on the final netlist, SLVT share 4.2%. The clock
report met every target at every corner and mode:

::

    ss     func   clk_core      6411     287.0     338.7      51.6      61.1  met
    ss     func   clk_div2      2376     329.1     362.8      33.7      43.6  met
    ss     func   crossing      2830     291.5     362.8      59.8         -  met
    ss     shift  scan_clk      9037     303.7     374.6      70.9      61.1  met

clk_core insertion fell from 350.4 to 338.7 ps and its skew from 63.4
to 51.6 ps; the crossing skew stayed at 59.8 ps.

With release 1.3's planted faults, the ``faults`` check alone
(``signoff run --only faults``, before the testbench patch) passed 8 of
8, ``ready_reset`` included, in 3,803 s.

A fresh clone of b04cf7e (empty build folder and ``HOME``), whose flow,
patches and constraints are this release's, ran ``make final views``
from 09:30 to 13:24 beside the main build. All 20 stages, synth to gds
and the views, gave the main build's fingerprints
(``runs/r26_fingerprints.txt``), and its ECO printed the same readings:

::

    ECO round 1: hold WNS -9.5 ps at ff in func, extracted
    ECO round 2: setup WNS 17.0 ps, hold WNS 30.1 ps at SS in func, extracted
    ECO round 2: hold WNS 9.7 ps at ff in func, extracted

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

- Release 1.3.1 is not signed off: the sign-off run and the own scripts
  of section 3 had not ended, and ``make signoff`` has not run from a
  clean checkout of the release commit.
- The fresh clone ran ``make final views``, not ``make signoff``, so
  its own scripts and sign-off were not run.
- Idle power and utilization of the own targets had not been printed
  when this record was written.
- The tree stage still adds crossing stages by the arrival at their
  input, so a new tree would need the ECO's resize again.
- The scan-ahead case reaches the hold only through one core reset with
  a late link; STATUS.idle is checked only with a word held in a link
  register, since the lanes' and drift tracker's busy times are a few
  cycles, too short to see across a register read.
