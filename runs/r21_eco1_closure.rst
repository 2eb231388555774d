.. ====================================================================
.. r21_eco1_closure.rst  Release 1.1 ECO: repair on the routed design
.. ====================================================================

=========================================================
r21: the release 1.1 ECO repaired on the routed database
=========================================================

r21 takes up what run r20 left open: repair on the routed ECO database
crashed in OpenROAD, and setup at SS was -141.5 ps once extracted. It
has three parts: the tool trials that found why repair crashed (section
1), scratch rounds that judged the edit stage's changes at the route
(section 2), and ``make eco1`` on the build of runs r18 to r20, whose
release stages keep run r18's fingerprints (section 3 onward).

1 Why repair stopped on the routed database
===========================================

Each trial is one OpenROAD session at SS with 4 threads, reading a
database and the function constraints and running ``repair_timing
-setup`` (``-skip_pin_swap -skip_gate_cloning -skip_buffer_removal``).

==========================================  ==========================================
Database and set-up                         Result
==========================================  ==========================================
r20 route 1, placement estimate only        segmentation fault in
                                            ``GlobalRouter::addDirtyNet`` on the
                                            first threshold-voltage swap
r20 route 1, with its extraction            the same
r20 route 1, with routing layers set        the same
Release 1.0.1 final database                the same (at a 150 ps margin, so that
                                            repair has work)
r20 route 1 rebuilt from its DEF            the same
r20 edit stage (its new nets without        repair runs: 8 cells resized, 1 buffer
wires, guides in)                           inserted
r20 route 1 with a global route first       repair runs on a few cells; the whole
                                            session stops with RSZ-0074 (no tree
                                            from the global route for a routed
                                            net)
r20 route 1 with the edit stage's guides    the same RSZ-0074
r20 route 1 with every net that repair may  repair runs: -141.5 to -61.0 ps in 138
change freed of its wires                   passes, 97 cells resized, 4 buffers
==========================================  ==========================================

A database out of the detailed router keeps no guides, and a cell swap
on a net that has wires then stops in the global router's database
callback. The edit stage repairs cleanly because its new nets have no
wires yet. The repair sessions therefore detach the wires of every net
that is not held before repair, keep the extracted parasitics in the
timer, and attach each wire again after repair to a net that kept its
pins and cells (``eco/eco1_repair.tcl``). Buffer removal stays off: on
the routed database it crashed in the global router's pin grid (run
r20).

2 Scratch rounds on the edit stage
==================================

The r20 path read the address decode through three held buffers of its
tree, since each new input moved to the buffer of its net's tree
nearest to it, and its tap drove 122 loads. Three changes to the edit
stage, judged after the route in a scratch folder (6 threads):

- New inputs stay on the root of their net's buffer tree, its earliest
  arrival.
- The edit stage's repair bounds a new net to 16 loads and keeps 60 ps
  of setup for the route (``ECO1_MAX_FANOUT``,
  ``ECO1_EDIT_SETUP_MARGIN``); r20 read its routed setup 115 ps worse
  than the placement estimate.
- A route that stops on DRT-1231 frees that cell's nets and runs again.
  Both routes of this edit stopped once, on
  ``u_lane3.s4_channel[6]$_DFF_P_/SE``, a scan enable pin with new tap
  buffers four rows above it.

Extracted after the route, setup at SS was -42.2 ps on 19 endpoints
(TNS -338.2 ps), against -141.5 ps in r20, and hold at SS +23.3 ps.
The worst path now runs through the release's decode and read mux
(``_094698_``, a BUFx2 with 41 fF) into a tap and five new gates. 84
pins were over the slew limit, all on held database nets that had
gained a tap. Such a net loses its wires and is routed again, and the
route went round the held wiring on M2 and M3:

============  ===========================  ============================
Net           Release 1.0.1                r21 scratch route
============  ===========================  ============================
``_036847_``  70.8 um, 13.6 fF, M6 trunk   152.0 um, 30.6 fF, M2 to M7
``_036441_``  69.5 um, 14.5 fF, M6 trunk   131.9 um, 25.7 fF, M2 to M5
============  ===========================  ============================

Its held INVx1 driver went from 261 ps of slew to 541 ps. Left free
for repair, such nets stopped the edit stage, since repair may not
buffer ahead of a held load (RSZ-3006). The edit stage now adds the
corridor of each held net's release wiring, in global-route cells on
its layers and at its vias, to that net's guides
(``eco/old_guides.py``); the tracks it frees are exactly those.

The first repair round on this scratch route, with every changeable
net freed of its wires, resized 49 cells (46 threshold-voltage swaps)
and brought setup from -42.2 to -5.4 ps before its route; hold at FF
in function and at SS and FF in shift needed no change.

3 The build run
===============

``make eco1`` at commit bd4a014, in the build of runs r18 to r20 (the
release stages' fingerprints equal run r18's, so none of them ran
again), 8 threads. The patched synthesis and the cones repeat r19 and
r20 (``d44f236d...``, ``75b63ffd...``).

Edit (``5d889c33...``): 202 registers rewired, 1,549 cone cells copied,
981 taps, 2,569 cells added, 1,401 swept cells removed, no start cell
moved, 4,152 nets changed. 1,583 of those are held database nets, and
their guides took 53,118 cells of their release corridors.

Route and repair rounds (``eco/eco1_route.sh``):

===========  ===========  ==========  =========  ========  ==========  ===========================
Layout       Setup WNS    Setup TNS   Failing    Hold WNS  Slew pins   Then
             at SS (ps)   (ps)                   at SS     over limit
===========  ===========  ==========  =========  ========  ==========  ===========================
route 1      -39.8        -285.6      17         +24.7     19          repair: 40 new cells
                                                                       resized, 152 nets changed
route 2      -3.4         -6.8        2          +22.2     26          5 resized, 21 nets
route 3      -3.4         -6.8        2          +22.2     26          2 resized, 10 nets
route 4      -3.4         -6.8        2          +22.2     26          SLVT swaps
SLVT swaps   +9.4         0.0         0          +22.2     0           final stage
===========  ===========  ==========  =========  ========  ==========  ===========================

Route 1 stopped once on DRT-1231 at ``u_lane3.s4_channel[6]$_DFF_P_/SE``
after about 12 minutes, freed that cell's 5 nets and routed in 1,370 s;
routes 2 to 4 took 798, 766 and 725 s. Every route ended with 0 router
markers, 0 antenna nets and 0 unrouted nets. The hold sessions (FF in
function, SS and FF in shift) changed nothing in any round: hold was
+4.0 ps at FF in function and +24.2 and +10.2 ps at SS and FF in shift
after route 1. No buffer was added in the rounds.

From route 2 on, the two failing endpoints were release paths from
``hit_valid[0]`` into ``u_wake.gate_open`` and ``u_wake.state[1]``,
made only of held cells, +14.3 ps in release 1.0.1. A new tap on the
net of ``_097038_``, an INVx1, slowed it by 9.4 ps and the next gate
by 3.1 ps, the rerouted output of ``_097037_`` added 1.7 ps, and the
port budget's reference clock arrived 2.5 ps later: 17.7 ps in all,
which repair may not win back on held cells. The slew pins were on
held nets driven by INVx1 cells. ``eco/eco1_vt.tcl`` gave 15 held
cells their SLVT twins: 10 on the paths below 5 ps of setup, 5 held
drivers of nets over the slew limit; no hold buffer was swapped.

The ECO area on the final layout is ``doc/images/eco1_area.png``
(``make eco1-picture``, reduced to 600 pixels): the copied cones beside
the register unit in the south-west, and the taps beside their drivers
across the west half of the core.

4 Sign-off of hacc-eco1
=======================

``make eco1-views eco1-copy-views``, then ``signoff run
signoff/hacc_eco1.toml -j 8 --record`` on the r21 layout, with the
pending rows of runs r19 and r20 still in. Every check's items passed;
the eight FAILs were only those rows ("nothing fails under the pending
row"), which were then removed. The run wrote the release's 15 main
figures for ``hacc-eco1`` to ``runs/signoff.csv``.

===========  ================================================================
Check        Result on the r21 layout
===========  ================================================================
slack        setup at SS +9.354 ps (``u_lane2.s3_time[12]`` to
             ``u_lane2.s4_slot[3]``), at TT +158.0 ps, at FF +210.0 ps; hold
             worst +3.994 ps at FF in both modes, +22.2 ps at SS; shift
             setup +860.2 ps at SS
electrical   0 pins over slew or capacitance at any corner or mode; worst
             slew 319.6 ps of 320 at SS (``_110490_/A1``)
clocks       19 of 19: port skew at SS 37.3 ps of 47.1 for clk_core, scan_clk
             39.3 ps of 250; clock slew 39.1 ps at TT
frozen       ports, pins, pin order, outline, clock tree and placement: 0
             changes; every listed exception is one of the removed cells
goals        cells added 2,569 (at most 2,850), removed 1,401 (1,401), moved
             0 (0), nets rerouted 6,422 (8,000)
routing      0 opens of 86,933 signal nets, 0 rule violations, 0 shorts
drc          the kit's 258 rules on 66 of the 330 windows: no judged marker
lvs          0 shorts, 0 opens of 86,935 nets, every port labelled
ir, power    VDD drop 2.24%, VSS 2.15% (at most 3%); 91.12 mW at TT on the
             workload
bench        17 of 17, 3.477 hits per cycle; gatesim 24 of 24; equiv and rtl
             against the patched RTL pass
faults       the planted clear to zero (``alias_clear_zero``) fails the bench
rebuilt      ``views/eco1`` equal the build's views
===========  ================================================================

Timing before and after, worst slack in ps from the sign-off's own
timer (release 1.0.1: ``signoff run signoff/hacc.toml --only slack``
on the release's final database of this build, whose fingerprints
equal run r18's):

================  =============  =============
Check             Release 1.0.1  Release 1.1
================  =============  =============
setup, func SS    +13.8          +9.4
setup, func FF    +203.3         +210.0
hold, func SS     +21.3          +22.2
hold, func FF     +9.9           +4.0
setup, shift SS   +860.2         +860.2
setup, shift FF   +902.0         +902.0
hold, shift SS    +23.2          +23.9
hold, shift FF    +6.8           +4.0
================  =============  =============

The worst hold at FF, in both modes, is now the release path
``u_lane1.s2_toa_walk[17]`` to ``u_lane1.s3_time[18]``, 5.9 ps less
than in release 1.0.1 in function; no cell on it changed, so the
clock arrivals moved it (section 5).

A second ``signoff run signoff/hacc_eco1.toml -j 8`` on the same
layout, with ``signoff/pending`` empty, gave **SIGNOFF PASS hacc-eco1:
32 passed** (antenna and levels not applicable), the record check 17
of 17 against the figures of the first run.

LEF and pin order of release 1.1 equal release 1.0.1's byte for byte;
the Liberty views differ in timing only.

5 Own scripts on the ECO layout
===============================

``make eco1-own`` (4 threads for the layout sessions):

==================  ==========================  ==========================  ========
Script              Release 1.0.1 (r18)         Release 1.1 (r21)           Result
==================  ==========================  ==========================  ========
clk_core insertion  336.4 ps at SS              347.7 ps (limit 350)        met
clk_core skew       54.4 ps                     65.1 ps (80)                met
clk_div2 insertion  360.8 ps                    363.0 ps (420)              met
crossing skew       55.0 ps SS, 42.3 FF         57.4 ps SS, 44.6 FF (80)    met
scan_clk skew       79.1 ps at SS in shift      80.3 ps (80)                MISSED
Scan flush          16 chains                   16 chains                   pass
Four-state reset    pass                        pass                        pass
SLVT share          4.4%                        4.41% (35%)                 pass
Utilization         61.0%                       61.39% (50 to 70%)          pass
Hit latency         15 awake, 16 from idle      15 and 16, RTL and netlist  pass
                                                (18)
Slot close delay    40 cycles                   40, RTL and netlist (40)    pass
Idle power ratio    2.5%                        2.51% (15%)                 pass
==================  ==========================  ==========================  ========

The clock trees' cells and places are the release's (``frozen``
clock_tree: 0 changes), and only 21 of the 1,992 clock nets were
routed again, local to the register unit (9.5 um longer in all). The
arrivals rose because new and rerouted signal wires run beside the
trees' wiring: the clock nets' extracted capacitance grew by 110.6 fF
in all, up to 4.7 fF on one leaf net (``clknet_5_13__leaf_clk_regs``)
and 3.6 fF on the clk_core trunk net ``clknet_2_0__leaf_clk``. scan_clk
skew at SS in shift, which release 1.0.1 met by 0.9 ps, now misses its
80 ps limit by 0.3 ps (latest sink ``u_bank11.rmw_clear``); at FF and
TT it is 69.7 and 72.0 ps.

6 Repeatability
===============

A fresh clone of bd4a014, whose build folder started with a copy of
the release build of run r18 (``build/flow``, ``build/syn``) and no ECO
folder, ran ``make eco1`` at 8 threads beside the main build. It wrote
the same fingerprint at all 26 ECO stages as the main build, from the
patched synthesis, the cones and the edit through the four routes,
every repair session and the SLVT swaps to the final database and the
GDS (``runs/r21_eco1_fingerprints.txt``, held by ``make
eco1-fingerprints``, which was seen to fail on a record with one
altered fingerprint). An earlier clone of a9185c1, whose edit and route
scripts are the same, gave the same route 1 fingerprint as well. Not
run: ``make signoff`` of both configurations from an empty build
folder, which would also rebuild release 1.0.1 (about two hours) and
sign it off again.

7 Open
======

- scan_clk skew at SS in shift: 80.3 ps against 80 ps, one attempt
  (this run). Cause: coupling of the ECO's new and rerouted wires to
  the clock trees' wiring (section 5). Release 1.0.1 met it by 0.9 ps.
  A next attempt would keep new wiring off the tracks beside the clock
  nets, as the edit stage already keeps new cells off the rows under
  their low wiring, or give the clock nets a wider spacing before the
  route.
- clk_core insertion at SS has 2.3 ps left (347.7 ps of 350), for the
  same cause.
- The fresh-clone ``make signoff`` of both configurations (section 6).
