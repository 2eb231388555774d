.. ====================================================================
.. r23_release_1_1_1.rst  Release 1.1.1: views that repeat, and one
..                        make signoff from a fresh clone
.. ====================================================================

==================================================================
r23: release 1.1.1, views that repeat and one make signoff
==================================================================

Release 1.1.1 changes no RTL, testbench, constraint, limit or layout
of release 1.1. Run r23 put the views' SDC lines in a fixed order
(sections 1 and 2) and then ran ``make signoff`` once in a fresh clone
of the release commit db091a8, from an empty build folder and an empty
``HOME``, through both releases (section 3).

1 Where the views' order can vary
=================================

Read: the mode SDCs, LEF, Liberty at SS, TT and FF, pin order, netlist
and SPEF of the views of both run r22 builds (the main build and clone
A), release and ECO, and the SDC writer (``WriteSdc.cc``) of a public
OpenSTA source of 2023. The source of the installed OpenROAD (26Q2,
OpenSTA 3.1.0) is not on this machine, so the writer's sets below are
those of that source, and what the installed one does is shown only by
the SDCs it wrote.

- Between the r22 builds, the LEF, the three Liberty views, the pin
  order, the netlist and the SPEF (without its date line) were
  byte-equal, release against release and ECO against ECO. The mode
  SDCs differed in one place only: the ECO's ``hacc_func.sdc`` and
  ``hacc_shift.sdc`` of clone A hold the cell derates of
  ``fakeregfile_128x64`` before those of ``fakeram_256x64``, the main
  build's after. The release views of both r22 builds had the first
  order, run r18's the second.
- The writer takes clocks in their order of definition; port delays,
  exceptions, case analysis, constants, disabled timing, clock senses,
  data checks and net resistances sorted by name; port loads, drives,
  driving cells and input transitions in the netlist's port order. It
  takes from sets without an order, keyed by object address: the cell,
  instance and net derates, net loads, clock latencies, propagated
  clocks on pins, clock uncertainties on pins, and uncertainties
  between clocks. Of those, the mode SDCs of hacc hold only the cell
  derates of the two macro libraries (two lines each, early and late,
  in each mode).
- The pin order file is sorted by ``flow/views.tcl`` itself (side, then
  place along the side). The LEF, Liberty, netlist and SPEF writers
  showed no difference in any build compared; their order is not
  mended, and a difference there would show as a views fingerprint
  that does not repeat.

2 The mend, and three builds each
=================================

``flow/views.tcl`` now passes each mode SDC, after ``write_sdc``,
through ``sort_unordered``: every run of consecutive lines of one of
the unordered kinds above is put in the order of the object it names,
and the lines of one object keep the order written (Tcl's ``lsort`` is
stable), so early stays before late. Nothing is added or dropped: on
the eight SDCs of the r22 builds, the sorted file holds the same lines
as the written one (compared as sorted line lists), and the files of
the two builds came out equal for each layout and mode, whichever order
they had been written in.
The global derates stay first, as written.

Views built from the main build's databases of run r22, in separate
OpenROAD sessions (five each) and folders, at 6dfd51f plus the mend
(committed as db091a8):

=========================================  ==========  ==========
Build                                      release     ECO
=========================================  ==========  ==========
``make views`` / ``make eco1-views``,      be087169    00644ccc
main build folder
second build, ``VIEW_DIR`` elsewhere       be087169    00644ccc
third build, ``VIEW_DIR`` elsewhere        be087169    00644ccc
fresh clone of db091a8, rebuilt database   be087169    00644ccc
(section 3)
=========================================  ==========  ==========

So eight builds were compared, three each from the same database and
one each from a database rebuilt in the fresh clone. The release
views' fingerprint is run r18's, since the fixed order is the one that
r18's session wrote; the ECO's is that of run r22's main build. The
LEF, the three Liberty views and the pin order of every build are
byte-equal to those committed in ``views/`` and ``views/eco1/``, which
did not change.

The records: ``runs/r23_fingerprints.txt`` holds run r18's 19 layout
stages of release 1.0.1 and this run's views, for ``make
release-fingerprints``; ``runs/r23_eco1_fingerprints.txt`` holds run
r22's 30 ECO stages and this run's ECO views, for ``make
eco1-fingerprints``, which ``make eco1-signoff`` runs after the views.
Both checks failed in run r22 on a difference in the views (run record
r22, section 1), so they were seen to fail.

The first try of the second and third ECO builds ran beside the
release builds from the same checkout, and two of the four ``make``
runs raced on the stage keys: a key's ``.new`` file, written by both,
was moved by one while the other compared it (``mv: cannot stat
build/flow/keys/route.key.new``), and one build stopped. No stage was
rebuilt and no key changed (their dates were unchanged), and the build
that stopped was run again alone. Two ``make`` runs in one build folder
at once are not supported by the keys; the fresh clone of section 3
ran alone in its folder.

3 One make signoff from a fresh clone
=====================================

Clone of db091a8 in ``/var/cache/freshB``, ``build/`` a link to an
empty folder under ``/var/cache``, ``HOME`` an empty folder, ``make
signoff`` at the Makefile's 8 threads, on one machine with 15 cores and
48 GB; CI ran beside it for 20 minutes, on 5 cores. The log was
stamped line by line.

Exit status 0, from 06:42:09 to 10:59:47 (4 h 17 min 38 s). The
parts, by the log's stamps:

==================================================================  ===================  ===============
Part                                                                Stamps               Wall
==================================================================  ===================  ===============
Release 1.0.1 synthesis                                             06:42:09 - 06:43:26  1 min 17 s
floorplan, place, scan                                              06:43:26 - 06:49:31  6 min 5 s
clock trees and their hold stages                                   06:49:31 - 06:59:25  9 min 54 s
global route and repair                                             06:59:25 - 07:04:21  4 min 56 s
detailed route and its SPEF                                         07:04:21 - 07:24:23  20 min 2 s
release ECO rounds                                                  07:24:23 - 07:54:06  29 min 43 s
fill, final database, GDS                                           07:54:06 - 07:54:44  38 s
scan flush, four-state reset                                        07:54:44 - 07:56:12  1 min 28 s
clock report, 6 sessions                                            07:56:12 - 08:01:15  5 min 3 s
own targets: SLVT, utilization, latency, close delay, idle power    08:01:15 - 08:15:09  13 min 54 s
views                                                               08:15:09 - 08:20:00  4 min 51 s
``signoff run signoff/hacc.toml -j 8 --record``                     08:20:01 - 08:34:48  14 min 47 s
``make release-fingerprints``                                       08:34:48 - 08:35:06  18 s
ECO: patched copy, synthesis, cones, edit                           08:35:06 - 08:38:19  3 min 13 s
ECO: route and repair rounds, SLVT swaps                            08:38:19 - 10:01:35  1 h 23 min 16 s
ECO: clock stage                                                    10:01:35 - 10:16:11  14 min 36 s
ECO: fill, final database, GDS                                      10:16:11 - 10:16:49  38 s
``make eco1-views``                                                 10:16:49 - 10:20:48  3 min 59 s
``make eco1-own``                                                   10:20:49 - 10:40:12  19 min 23 s
``make eco1-fingerprints``                                          10:40:12 - 10:40:13  1 s
``signoff run signoff/hacc_eco1.toml -j 8 --record``                10:40:14 - 10:59:27  19 min 13 s
==================================================================  ===================  ===============

Fingerprints, by ``make release-fingerprints`` and ``make
eco1-fingerprints`` in the clone (each stage's line compared in full):

- Release 1.0.1: all 20 stages equal ``runs/r23_fingerprints.txt``:
  synth, floorplan, place, scan, cts_tree, cts_ff_func, cts_ss_shift,
  cts_ff_shift, grt, route, route_spef, eco_ss, eco_ff_func,
  eco_ss_shift, eco_ff_shift, eco, eco_spef, 6_final and gds as in run
  r18, and views ``be087169``.
- ECO: all 31 stages equal ``runs/r23_eco1_fingerprints.txt``: the 30
  stages of run r22 from eco1_synth to gds (``321d1232``), the clock
  stage's choice, route, SPEF and SLVT swaps included, and views
  ``00644ccc``.

The ECO's route stage took the same course as in runs r21 and r22:
route 1 stopped once on DRT-1231 at ``u_lane3.s4_channel[6]$_DFF_P_/SE``
and ran again, the repair rounds changed 152, 21 and 10 nets, setup at
SS after the SLVT swaps of 15 held cells was +9.4 ps, and the clock
stage took scan_clk skew at SS in shift to 75.5 ps with setup at SS
+10.9 ps and no SLVT swap.

Own scripts, every one passing:

==================  ==========================  ==========================
Script              Release 1.0.1               ECO (release 1.1.1)
==================  ==========================  ==========================
Scan flush          16 chains                   16 chains
Four-state reset    pass                        pass
clk_core insertion  336.4 ps at SS (350)        337.0 ps
clk_core skew       54.4 ps at SS (80)          55.1 ps
clk_div2 insertion  360.8 ps at SS (420)        357.5 ps
Crossing skew       55.0 SS, 42.3 FF, 46.2 TT   54.0 SS, 42.4 FF, 45.8 TT
scan_clk skew       79.1 SS, 67.2 FF, 70.8 TT   75.5 SS, 64.6 FF, 67.9 TT
SLVT share          4.40% (35%)                 4.41%
Utilization         61.00% (50 to 70%)          61.39%
Hit latency         15 awake, 16 from idle,     the same
                    RTL and netlist (18)
Slot close delay    40 cycles, RTL and          the same
                    netlist (40)
Idle power ratio    0.609 / 24.171 mW = 2.52%   0.611 / 24.314 mW = 2.51%
==================  ==========================  ==========================

The summary lines of the two sign-off runs:

::

    SIGNOFF PASS hacc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS hacc-eco1: 30 passed; not applicable: lock, antenna, levels, record

``lock`` has nothing to compare in a clone without the lock folder
beside it, so ``hacc-eco1`` counts one check fewer than in the main
build of run r22 (31 passed). ``record`` wrote the figures with
``--record`` and left ``runs/signoff.csv`` unchanged (``git status`` of
the clone was clean after the run). The figures of the two runs:

::

    hacc:      setup_slack_ns=0.013768 hold_slack_ns=0.006833 power_mw=91.034
               cell_area_um2=10775 wire_length_um=5.9789e+05 synth_cells=72584
    hacc-eco1: setup_slack_ns=0.010878 hold_slack_ns=0.005681 power_mw=91.114
               cell_area_um2=10891 wire_length_um=6.3965e+05 synth_cells=72513

These are run r18's and run r22's figures.

4 What the README and datasheet now hold
========================================

The README was cut to the design, the picture, the status of each
release with its commit and run, the targets of release 1.1.1, how to
build and test, the tools and the contents (from 364 lines to about
140). The release history of 1.0, 1.0.1, 1.1 and 1.1.1, the targets
table of releases 1.0.1 and 1.1, the repeatability notes and the known
weaknesses moved to the integration datasheet, sections 10 to 12, each
figure with its run.

5 Open
======

- The views' order is fixed only where the installed OpenSTA's SDC
  writer uses an unordered set. The LEF, Liberty, netlist and SPEF
  writers were not read; they repeated in every build compared.
- Two ``make`` runs in one build folder race on the stage keys
  (section 2).
- Repeatability was shown on one machine with its installed builds of
  OpenROAD, Yosys and KLayout.
