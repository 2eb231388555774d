.. ====================================================================
.. r17_repeatability.rst  Why a clean checkout did not rebuild r16
.. ====================================================================

==================================================
r17: why a clean checkout did not rebuild r16
==================================================

A fresh clone of the release 1.0 commit (57be717), built by ``make
signoff`` at 8 threads in an empty folder, met every target but gave a
different layout from run r16: extracted setup after routing -24.8 ps
(6 endpoints) against r15's -30.8 ps (10), 597,880 um of wire against
597,701, a final setup slack of +14.1 against +5.7 ps, and committed
Liberty views that ``rebuilt`` found 549 to 673 entries apart. The
slack figures of the tree and the global route were the same to the
tenth of a ps. r17 is the search for the cause, all on this machine (15 cores,
48 GB). It built no release; run r18 did.

A stage repeats when it writes the same result from the same input.
The test of that is the stage's fingerprint: the SHA-256 of its
database written as DEF, with its other files (``flow/fingerprint.sh``).
The database file is no fingerprint, for the reason in section 5.

1 Detailed route, twice from one input
======================================

The r15 build folder holds the clock-tree database (``cts.odb``) from
which r15 was routed. The global route, its repair rounds and the
detailed route of ``flow/route.tcl`` (as of 57be717) ran from it twice
side by side, as e1 and e2, at 7 threads each with the address-space
randomization of the machine left on. Each wrote its DEF before and
after the detailed route.

==================================  ===============================  ===================
Point                               e1                               e2
==================================  ===============================  ===================
Global route, round 1, SS setup     -16.3 ps                         -16.3 ps
Global route, round 2, SS setup     +15.3 ps                         +15.3 ps
Before detailed route, DEF          88d3592c...71e6e32d              the same
Guides                              a0b6e7dc...1a3b4e06              the same
Router violations, iterations 0-6   19,815 2,923 2,124 60 3 3 0      the same
Detailed route time                 1,693 s                          1,691 s
Routed DEF                          d706bbef...8be1a0a5              the same
==================================  ===============================  ===================

(Checksums are SHA-256, shortened here to their first and last eight
digits.)

The guides equal r15's own ``route.guide``, the violation counts equal
those of r15's route log at 8 threads, and the routed DEF equals the one
written from r15's ``route.odb``. So the detailed route repeats exactly
from the same input, at 7 threads as at 8, with randomized addresses;
the divergence had to come from before it.

2 Placement at another thread count
===================================

The placement stage ran once more from r15's ``floorplan.odb`` at 4
threads (its log: ``Using 4 thread(s)``). Its DEF equals r15's at 8
threads (``23c65ac1...dc05076b`` in both).

3 Two fresh clones, stage by stage
==================================

Commit b0f0267 added the fingerprints to every stage (and the global
route as a stage of its own, section 6). Two fresh clones of it, A and
B, each with ``build/`` linked to an empty folder, ran ``make signoff``
side by side at the default 8 threads. They were stopped once the clock
tree stage had shown the difference:

=========  ===================  ===================  ===================
Stage      A                    B                    r15
=========  ===================  ===================  ===================
synth      7573bdb4...25e79f84  the same             -
floorplan  6284a435...cf6df7de  the same             the same
place      23c65ac1...dc05076b  the same             the same
scan       40f1975a...4989cb3b  the same             the same
cts_tree   628c31c5...fc9ca24f  a09098f3...8d1f4559  9dea2c7d...f540b3af
=========  ===================  ===================  ===================

Every stage up to the scan chains repeated. The clock tree stage did
not, in any of the three builds. Its logs agree on the figures: 319
groups of early clk_core pins in round 1 and 6 in round 2 of the
crossing balance, 325 delay stages, -285.8 ps of setup before repair.
The DEFs of A and B differ in 2,168 lines. Every one of the 325 delay
buffers stands in both, by name, but with other loads and at another
place: ``crossing_delay_1_1003018`` drives five ``u_queue10`` registers
in A and three ``u_readout`` registers in B, and the cells that
legalization moved around them follow.

The first cause is in the stage's own script. ``crossing_clock_pins``
in ``flow/cts.tcl`` returned the crossing registers' clock pins through
``lsort -unique`` of their Tcl handles, and a group's index (which
makes its buffer's name and its place in the insertion order) followed
that order. A handle spells the pin's address. The first four clock
pins of ``u_clocks`` in two sessions of the same database:

::

    _a9c745a11b560000_p_Pin _01c845a11b560000_p_Pin _09c945a11b560000_p_Pin _01ce87a11b560000_p_Pin
    _a927dbc639560000_p_Pin _0128dbc639560000_p_Pin _0929dbc639560000_p_Pin _012e1dc739560000_p_Pin

So the order changed with the memory layout of each run. The groups,
the early pins and every figure stayed the same; which net got which
index did not. The delay stages were then inserted and legalized in
another order, and the clock nets, hold repair, routing and ECO of a
clean build came out different from r15's, though their figures agreed
to the tenth of a ps until the detailed route. This is also why r16
could not be rebuilt: it is r15's build taken forward, and r15's tree
holds one draw of that order.

Commit 802b71f takes the pins once each in the order of their names
(``pins_by_name``). The other scripts were searched (grep for
``lsort``, ``array`` and handles used as keys): no other stage sorts
or keys an order on a handle. The clock report sorts handles only to
take each pin once, which decides no result.

4 The second pair: mirroring
============================

Two fresh clones of 802b71f, run the same way, gave the same
fingerprints through scan stitching again, and clock trees 28 DEF lines
apart (``0afcb8c2...1848fd52`` against ``21d4e52a...54344c63``). Every
line apart is the orientation of a cell: ``load_slew1129`` and
``load_slew1130``, two repair buffers stacked at one x, are mirrored
in one build and not in the other, and so on. Without orientations the
two DEFs are the same. The stage's ``optimize_mirroring`` mirrored
29,339 cells in A and 29,340 in B (29,339 and 29,338 in the first pair,
29,339 in r15).

OpenROAD's ``optimize_mirroring`` (``dpl``, ``OptimizeMirroring``)
takes the nets from an ``unordered_map`` keyed by the nets' addresses
and then sorts them by length with an unstable sort, so among nets of
equal length the order of the candidates follows the addresses, and
where two candidates tie, which one is mirrored follows that order.

Two runs of the stage alone from A's scan-stitched database, x1 and x2,
at 7 threads with address randomization off (``setarch -R``) each
mirrored 29,340 cells and were still 38 lines apart, all orientations:
with several threads the allocation sequence of a session is not the
same each time, so neither are the addresses. Without orientations x1
equals A, at 8 threads with randomization on: the rest of the stage
repeats.

Commit 2895b7d takes ``optimize_mirroring`` out of the tree stage. Its
effect did not last in any case: the global route's legalization sets
every cell back to its row's orientation (r15: 31,211 mirrored cells
after the tree and its hold sessions, 1,872 after routing, the same
1,872 as after placement). The placement stage keeps its own call: its
DEF was the same in every build of this record (r13, r15, the 4-thread
run and both pairs), and its mirroring too is undone by the stage's
last legalization; it rests on the same address-ordered table, which
stays listed as a weakness. The flow's OpenROAD sessions now run with
``setarch -R`` as well, which fixes any address-ordered list where a
session allocates in the same sequence each time (single-threaded
parts, ``read_db``).

5 The database file
===================

A database written twice with the same content need not give the same
bytes. The ``place.odb`` files of the r13 and r15 builds (the same
inputs, the same DEF) are 25 bytes apart, and the ``grt.odb`` files of
e1 and e2, 553 bytes apart. Read back and written out, their
instances, nets, pin order and modules are the same, as are their
DEFs; the bytes apart lie in net records. That is why a stage's
fingerprint is taken from the DEF and not from the ``.odb``. The stage
keys of ``flow.mk`` still hash the ``.odb``, so a stage that runs again
with the same result makes the stages after it run again; that costs
time, not results.

6 Flow changes
==============

- b0f0267, fingerprints: every checkpoint records the SHA-256 of its DEF,
  with the stage's other files, in its log and in
  ``build/flow/fingerprints.txt``; so do synthesis (the netlist), the
  SPEFs of routing and ECO (without the SPEF's date line), the GDS and
  the views. ``make fingerprints`` prints the record; two builds are
  compared with ``diff`` on their records.
- b0f0267, the global route and its repair rounds are the ``grt`` stage,
  saved with their guides, so the detailed route can start again from
  it.
- b0f0267, ``flow/stream.py`` writes the GDS without the dates that a
  GDS carries by default, so that the same database gives the same
  bytes. Its GDS of r16's final DEF equals r16's GDS (``strmcmp`` found
  no difference; the 2,004 bytes apart are the dates).
- 802b71f, crossing pins in name order (section 3).
- 2895b7d, no ``optimize_mirroring`` in the tree stage, and
  ``setarch -R`` for the flow's OpenROAD sessions (section 4).
- The note on the router's thread count in ``flow.mk`` now says what
  section 1 showed: the count sets the speed, not the result, at 7 and
  8 threads.

Run r18 is the pair of fresh clones of 2895b7d that followed.
