.. ====================================================================
.. r22_eco1_clock.rst  Release 1.0.1 from a fresh clone; the ECO's
..                     clock stage
.. ====================================================================

=================================================================
r22: release 1.0.1 from a fresh clone, and the ECO's clock stage
=================================================================

r22 has two parts. A fresh clone of 20c4883 ran ``make signoff`` from
an empty build folder, which rebuilds and signs off release 1.0.1 and
then builds and signs off the release 1.1 ECO as run r21 left it
(section 1). And the ECO gained a stage that takes the coupling of its
new wires off the late clock wiring, the second attempt at the scan_clk
skew that run r21 missed by 0.3 ps (sections 2 to 6).

1 Release 1.0.1 from a fresh clone
==================================

Clone A of 20c4883, with ``build/`` a link to an empty folder and an
empty ``HOME``, ran ``make signoff`` at the default 8 threads (00:57 to
02:15 to the GDS, by its log), on one machine with 15 cores and 48 GB,
beside other runs.

- 19 of the 20 release stages wrote run r18's fingerprint, from the
  synthesized netlist through placement, the clock trees, routing, the
  release's ECO and the final database to the GDS.
- The views stage did not: ``2bccd077`` against r18's ``be087169``.
  A second ``make views`` on a copy of the same build, in another
  folder, gave ``2bccd077`` again. The views that are committed,
  ``hacc.lef``, ``hacc_ss.lib``, ``hacc_tt.lib``, ``hacc_ff.lib`` and
  ``hacc_pins.txt``, are byte-equal to the build's, and sign-off's
  ``rebuilt`` check passed. The ECO's views then showed the cause: the
  two ECO builds of this run (section 5) wrote the same LEF, Liberty,
  pin order, netlist and SPEF, and mode SDCs that differ only in the
  order of two pairs of lines, the cell derates of the two macro
  libraries (``fakeregfile_128x64`` and ``fakeram_256x64``), which
  OpenROAD's ``write_sdc`` orders differently from session to session.
  With those two pairs swapped in both mode SDCs of clone A's release
  views, the fingerprint computed as ``flow/fingerprint.sh`` does is
  ``be087169``, r18's. The constraints are the same; only their order
  differs. Sorting those lines would mean editing ``flow/views.tcl``, a
  release flow script that release 1.1 does not edit, so ``make
  release-fingerprints`` fails on it, and ``make signoff`` with it; the
  item is listed in ``signoff/pending``.
- Every own script passed on the release layout, with r18's figures:
  scan flush of 16 chains, four-state reset, clock report (clk_core
  insertion 336.4 ps at SS, scan_clk skew 79.1 ps at SS in shift), SLVT
  share 4.40%, utilization 61.00%, latency 15 cycles awake and 16 from
  idle, close delay 40 cycles, idle power ratio 2.52%.
- ``signoff run signoff/hacc.toml -j 8 --record``: **SIGNOFF PASS hacc:
  28 passed** (setup +13.8 ps, hold +6.8 ps, 91.03 mW), and the
  recorded figures left ``runs/signoff.csv`` unchanged.

2 The clock stage
=================

Run r21 left scan_clk skew at SS in shift at 80.3 ps against the
limit of 80 (release 1.0.1: 79.1 ps). The clock cells and nearly all
clock wiring are the release's; the arrivals rose because the ECO's
new and rerouted signal wires run beside the trees' wiring, and their
coupling, which the timer counts as load, slowed the late branches.
The new stage (``make eco1``, ``eco/eco1_clock.sh``, specification
section 15.2) takes that coupling away again:

1. At SS in shift, on its own extraction of the route stage's last
   database, the scan_clk sinks arriving more than 76 ps after the
   earliest, and the clock nets on their way from the port
   (``eco/eco1_clock_select.tcl``).
2. Against an extraction of the release's final database, every signal
   net whose coupling to one of those clock nets grew by more than
   0.02 fF (``eco/clock_coupling.py``).
3. A keep-out wire on each free track beside those clock nets' wires on
   M4 to M7, clear of every other shape (``eco/clock_strips.py``),
   held as the fixed special wiring of a net of its own for one global
   and detailed route of the chosen signal nets, then removed
   (``eco/eco1_clock_route.tcl``).
4. The SLVT swaps of the route stage once more, on the new extraction.

Only coupling that the ECO added is taken away, so the arrivals go
back towards the release's, on which hold was closed. A trial on the
release's routed database (``route.odb`` of clone A, 4 threads) showed
why it is no more than that: there, rerouting the 42 signal nets with
the most coupling to the 14 clock nets of the latest sinks, with 165
keep-outs (751 um), took 18.3 fF off those clock nets, and scan_clk skew
at SS in shift fell from 78.1 to 68.7 ps; but the latest sinks then
arrived up to 11 ps earlier, and hold at SS in func moved from -6.5 to
-16.8 ps on that unrepaired database. That route ended with no router
marker, antenna violation or unrouted net. It used a test list of
nets (the most coupled, not those that grew), so it shows the lever,
not the stage's figures.

3 The build run
===============

The main build (``/work`` checkout, ``build/`` a link to a cache
folder) started from a copy of clone A's release build (``build/flow``
and ``build/syn``, whose keys made every release stage current) and ran
``make eco1`` at 8 threads with the clock stage's scripts as committed
in 643fed4. A first try of the stage stopped before its route: the
extraction spells net names with escapes that the database does not
use (``u_regs\.g_walk\[12\]\.u_gate\.enable``), so names are now
matched without escapes. The stage's scripts stop on what they can't
read, and were seen to: on the trial database ``eco/clock_strips.py``
stopped on a via name that it had not read from the technology LEF
(its ``DEFAULT`` is spelled ``Default`` there), and
``eco/eco1_clock_route.tcl`` stopped on names that the database did
not hold: an instance's name, which the first version of
``eco/clock_coupling.py`` had taken for a net's where a coupling node
is a pin (it now maps pins to their nets and stops on a node on no
net), and the escaped net name above. Each was mended before the
stage's last run.

The stages up to the SLVT swaps wrote run r21's fingerprints at all 24
of them (route 1 stopped once on DRT-1231 at
``u_lane3.s4_channel[6]$_DFF_P_/SE`` and ran again, as in r21; setup at
SS after the swaps +9.4 ps). The clock stage then took 17 minutes:

==========================================  =========================
Clock stage (``build/eco1/flow/reports``)   r22
==========================================  =========================
scan_clk skew at SS in shift, before        80.3 ps (latest sink
                                            ``u_bank11.rmw_clear``)
sinks more than 76 ps after the earliest    33
clock nets on their way                     32
coupling added to them against release      +14.3 fF
signal nets with more than 0.02 fF added    107 (24.3 fF), all routed
                                            again; no clock net among
                                            them
keep-outs beside those clock nets' wires    234 (430.2 um, M4 to M7)
router violations by iteration              1,646, 252, 168, 82, 4, 3,
                                            3, 0
router markers, antenna nets, open nets     0, 0, 0
coupling on the 32 clock nets after it      -14.1 fF against release
                                            (28.3 fF taken off)
setup at SS, func, after it                 +10.9 ps (before +9.4)
hold at SS, func, after it                  +23.1 ps (before +22.2)
SLVT swaps after it                         none needed
scan_clk skew at SS in shift, after         75.5 ps
==========================================  =========================

The stage takes off more than the ECO added on those clock nets: a
rerouted net moves away from its release neighbours as well, and 87
signal nets still have more than 0.02 fF added to one of them (10.6 fF
in all), by ``eco/clock_coupling.py`` run once more by hand on the
stage's extraction, which is not part of the stage. The stage then ran fill, supply connection,
netlist and GDS (``6_final``, ``gds``) as before.

4 Sign-off and own scripts
==========================

In clone A, whose own scripts had passed on the same layout at 643fed4
(``make eco1-own`` within ``make eco1-signoff``: scan flush, four-state
reset, SLVT share 4.41%, utilization 61.39%, latency, close delay, idle
power 2.51%, and the clock report with scan_clk skew 75.5 ps at SS),
the sign-off of that run failed only ``rebuilt``, since 643fed4 still
held run r21's Liberty views in ``views/eco1``. Taken to 3dd13f2,
which holds those of r22, ``signoff run signoff/hacc_eco1.toml -j 8``
gave **SIGNOFF PASS hacc-eco1: 31 passed** (not applicable: lock, since
the clone has no lock folder beside it, antenna and levels), the record
check passing against ``runs/signoff.csv``, with the figures below.

In the main build:

``make eco1-signoff`` in the main build (``eco1-views``, ``eco1-own``,
``eco1-fingerprints``, then ``signoff run signoff/hacc_eco1.toml -j 8
--record``), with the views of this build copied to ``views/eco1/``
first (``make eco1-copy-views``; the LEF and pin order are unchanged,
the Liberty views follow the new arrivals):

**SIGNOFF PASS hacc-eco1: 31 passed**; not applicable: antenna, levels
and record (written with ``--record``, not compared).

===================================  ====================  ====================
Figure                               r21                   r22
===================================  ====================  ====================
setup at SS, func                    +9.4 ps               +10.9 ps
hold, worst                          +4.0 ps (FF)          +5.7 ps (FF, shift)
hold at FF, func                     +4.0 ps               +8.9 ps
slew, worst at SS                    319.6 ps (320)        318.2 ps (320)
port skew, func, worst               37.3 ps (47.1)        29.1 ps (47.1)
port skew, scan_clk in shift         39.3 ps (250)         37.2 ps (250)
cells added, removed, moved          2,569, 1,401, 0       2,569, 1,401, 0
nets rerouted (bound 8,000)          6,422                 6,482
frozen ports, pins, order, outline,  0 changes             0 changes
clock trees, placement
routing, DRC, LVS                    clean                 clean
IR drop, VDD                         2.24%                 2.24%
power at TT, bench workload          91.12 mW              91.11 mW
wire length                          640 mm                640 mm
coverage, lines and branches         99.8%, 98.5%          99.8%, 98.5%
mutants, all and control             29 of 30, 20 of 20    29 of 30, 20 of 20
planted fault alias_clear_zero       caught                caught
===================================  ====================  ====================

Own scripts on the ECO layout (``make eco1-own``), all passing:

==================  ==================  ==================  ==================
Script              Release 1.0.1       r21                 r22
==================  ==================  ==================  ==================
clk_core insertion  336.4 ps at SS      347.7 ps            337.0 ps (350)
clk_core skew       54.4 ps             65.1 ps             55.1 ps (80)
clk_div2 insertion  360.8 ps            363.0 ps            357.5 ps (420)
crossing skew       55.0 ps SS,         57.4 ps SS,         54.0 ps SS,
                    42.3 FF             44.6 FF             42.4 FF (80)
scan_clk skew       79.1 ps at SS       **80.3 ps**,        75.5 ps (80);
                    in shift            missed              64.6 FF, 67.9 TT
Scan flush          16 chains           16 chains           16 chains
Four-state reset    pass                pass                pass
SLVT share          4.40%               4.41%               4.41% (35%)
Utilization         61.00%              61.39%              61.39%
Hit latency         15 awake, 16 idle   15 and 16           15 and 16, RTL and
                                                            netlist (18)
Slot close delay    40 cycles           40                  40, RTL and
                                                            netlist (40)
Idle power ratio    2.52%               2.51%               2.51% (15%)
==================  ==================  ==================  ==================

The clock stage moved only wires, and only on the nets that it chose
and those the router moved beside them: 60 more nets count as
rerouted than in r21, since most of the 107 were new or rerouted ECO
nets already. The latest scan_clk sink is still ``u_bank11.rmw_clear``,
now at 370.7 ps against the earliest at 295.2 ps.

5 Repeatability
===============

- Clone A's build of 20c4883 wrote run r21's fingerprint at all 26 ECO
  stages, from the patched synthesis to the GDS of r21.
- The main build wrote the same at the 24 stages before the clock
  stage.
- Clone A, taken to 643fed4 by ``git pull`` and running ``make
  eco1-signoff``, redid only the clock stage and what follows it, and
  wrote the same fingerprint as the main build at all 30 stages of
  ``runs/r22_eco1_fingerprints.txt``, the clock stage's choice of nets
  and keep-outs, its route, SPEF and SLVT swaps, the final database and
  the GDS included.
- The ECO's views stage, which is not in the record, gave ``00644ccc``
  in the main build and ``7d5f8822`` in clone A: the same files but for
  the order of the two pairs of macro derates in the mode SDCs
  (section 1).

6 Open
======

- ``make release-fingerprints``: the views stage of release 1.0.1
  differs from run r18's, by the order in which ``write_sdc`` writes
  two pairs of macro derates (section 1). It stands in
  ``signoff/pending``, and ``make signoff`` ends with a failure for it
  after both sign-off runs. The ECO's views have the same weakness;
  ``make eco1-fingerprints`` holds the stages up to the GDS only.
- Clone A ran the whole ``make signoff`` of 20c4883 for release 1.0.1
  and stopped it in 20c4883's ``eco1-views`` once its 26 ECO stages had
  repeated r21's; it was then taken to 643fed4 for ``make
  eco1-signoff`` and to 3dd13f2 for the sign-off (section 4). No clone
  ran ``make signoff`` of the release 1.1 commit from an empty build
  folder in one go; its release stages are those of 20c4883, whose
  flow, constraints and settings it keeps.
- The clock stage works only on the clock nets of the late scan_clk
  sinks; the coupling that the ECO added to other clock nets stays.
