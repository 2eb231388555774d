# hacc: EELS histogram accumulator

`hacc` builds energy-loss histograms inside the readout ASIC of an
electron-counting camera, one block per sensor quadrant. Four 64-bit
hit links feed four correction lanes (table offset, time-walk, slot and
drift), a 4-to-16 crossbar merges hits that meet on one bank word, and
sixteen banks accumulate saturating 16-bit counts by read-modify-write
on the 2:1 divided clock. Closed scan slots stream out on a 64-bit
AXI4-Stream, clearing as they are read. A drift tracker on the 4:1
divided clock follows the zero-loss peak, and a request/acknowledge
port on its own clock loads the tables and settings. The block is
implemented flat on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C, 5% OCV)
with 4 table macros and 16 bank macros.

![Routed block, run r18](doc/images/layout.png)

Routed and filled block of run r18 (picture drawn by `flow/image.tcl`
through `make build/flow/6_final.png`, reduced to 600 pixels):
correction tables in facing pairs at the west corners, bank macros in
facing pairs along the north and south edges, link pins on the west
edge, the stream at the east edge.

## Status

Release 1.0.1 is **signed off**. Release 1.1, the count aliases made
as an ECO on it, gives **SIGNOFF PASS** on its layout (run r22), and
every own script passes on it, the clock report included (section
Release 1.1).

Run r22 rebuilt release 1.0.1 in a fresh clone of 20c4883 from an empty
build folder by `make signoff`: 19 of its 20 stages wrote run r18's
fingerprint, from the synthesized netlist through the clock trees,
routing, ECO and final database to the GDS, every own script passed,
and `signoff run signoff/hacc.toml` gave SIGNOFF PASS (28 passed) with
run r18's figures. The views stage wrote another fingerprint than
r18's: OpenROAD writes two pairs of macro derates into the mode SDCs in
an order that varies between sessions, while the committed views (LEF,
Liberty, pin order) are byte-equal; `make release-fingerprints`, and
with it `make signoff`, fails on that, and the item stands in
`signoff/pending` (section Repeatability). Setup, hold, slew, capacitance, port budgets and skew,
DRC, LVS, IR drop, power, equivalence and the bench, gate-level,
coverage and mutant checks pass for both releases. Run r18 had built
release 1.0.1 in three fresh clones with the same fingerprint at all 20
stages (`runs/r18_repeatable_release.rst`). The run records in `runs/`
give each step's cause and figures.

## Release 1.1

Release 1.1 adds read-and-clear aliases of the five counts at 0x0018 to
0x001C (specification, sections 8.4 and 15). A read there returns what
a read of the count returns in that cycle, and the count keeps only that
cycle's increment, so no event is lost between a read and a clear. A
write there is ignored, and the old addresses behave as in release
1.0.1. A register reset that cuts an alias read after the core has
performed it loses that read's value (design review, E1); the
specification states this loss.

The change is a late one on the frozen layout, so it is made as an ECO
on the final database of release 1.0.1, and the release's RTL,
testbench, constraints and flow scripts are unchanged. The RTL and test
changes are patches in `eco/` that make applies to a copy in
`build/eco1/src`, synthesized by the release's own script into
`build/eco1/syn`. The ECO (`eco/eco1.mk`, specification section 15)
copies the fan-in cones of the 202 changed registers into the release
database and removes the 1,401 gates that then drive nothing. It
places the new cells with every start cell locked and routes the
changed nets on the whole database, held nets that gain loads along
the corridor of their release wiring. Repair rounds on the extracted
layout work on the new cells; at the end, 15 held cells on release paths
that the change slowed take their SLVT twins of the same footprint.
A clock stage then routes again the signal nets whose coupling to the
clock nets of the latest scan_clk sinks grew against the release, with
keep-out wires beside those clock wires for that route. The ECO has its
own sign-off configuration, `signoff/hacc_eco1.toml` (`hacc-eco1`),
with the locked limits, a `[frozen]` table on the release database and
bounds on the ECO's size.

Release 1.1 is the layout of run r22, built by `make eco1` at commit
643fed4 (`runs/r22_eco1_clock.rst`); the commit that adds its views
and records keeps the same scripts and settings. On that layout:

- `signoff run signoff/hacc_eco1.toml -j 8` gives **SIGNOFF PASS**
  (31 passed): setup at SS +10.9 ps, hold +5.7 ps at FF, no slew or
  capacitance over its limit, routing, DRC and LVS clean, ports,
  pins, pin order, outline, clock trees and placement unchanged from
  release 1.0.1, 2,569 cells added, 1,401 removed, none moved, 6,482
  nets rerouted.
- Every own script passes: the clock report (scan_clk skew at SS in
  shift 75.5 ps, clk_core insertion at SS 337.0 ps), scan flush of
  16 chains, four-state reset, SLVT share 4.41%, utilization 61.39%,
  latency 15 cycles awake and 16 from idle, close delay 40 cycles,
  idle power ratio 2.51%.
- Run r21, the same ECO without the clock stage, missed the scan_clk
  skew by 0.3 ps (80.3 ps): the ECO's wires beside the clock trees'
  wiring added coupling. The clock stage rerouted 107 nets with 234
  keep-outs and took 28.3 fF off the 32 clock nets of the 33 latest
  sinks.
- In clone A of run r22, a fresh clone taken to 3dd13f2 by `git
  pull` after building the ECO, `signoff run signoff/hacc_eco1.toml
  -j 8` gave SIGNOFF PASS (31 passed, the record check included) with
  the same figures, and its own scripts passed on the same layout.
- The ECO's build repeats: its first 24 stages, to the SLVT swaps,
  wrote run r21's fingerprints in two build folders, and clone A of
  run r22, taken to 643fed4, wrote the main build's fingerprint at all
  30 stages, the clock stage and the GDS included (`make
  eco1-fingerprints`, `runs/r22_eco1_fingerprints.txt`).

![New cells of the ECO, run r21](doc/images/eco1_area.png)

New cells of the ECO highlighted on the r21 layout (drawn by
`make eco1-picture`, reduced to 600 pixels): the copied cones sit
beside the register unit in the south-west, between the table and bank
macros; the scattered cells are the buffers beside the drivers of
database nets that the cones read. The clock stage of run r22 moved
only wires, so its cells and their places are those of the picture.

## Release 1.0.1

Release 1.0.1 is commit 9a62381: the RTL, constraints and targets of
release 1.0, the flow made repeatable, and the views in `views/`
written from the layout of run r18. Later commits keep its RTL,
testbench, constraints, flow scripts and settings, so `make` still
builds its layout with run r18's fingerprints (`make
release-fingerprints`), and add release 1.1 beside it. What changed
from 1.0:

- The layout is rebuilt exactly from the commit. Run r17 found why a
  clean checkout of 1.0 gave another layout: the clock tree stage took
  the order of its crossing delay stages from Tcl object handles, which
  spell memory addresses, and called OpenROAD's `optimize_mirroring`,
  whose order follows the nets' addresses. Both are gone from the
  stage, OpenROAD sessions run without address randomization, and every
  stage writes a fingerprint (section Repeatability).
- The global route and its repair are a stage of their own (`make
  grt`), so the detailed route can start again from them; the GDS is
  written without dates.
- The layout and views are those of run r18, not r16. Without the
  tree stage's mirroring, setup after routing read 12 ps worse than in
  r15 and the ECO took two rounds; the final figures are in the table
  below.

`signoff run signoff/hacc.toml -j 8 --release` on the r18 layout at
9a62381 gave SIGNOFF PASS (30 passed, the record check 17 of 17) in
both clones of run r18. Those clones are of 2895b7d, whose flow, RTL,
constraints and settings the release commit keeps; they reached it by
`git pull`. A third fresh clone, of 9a62381 itself, then ran `make
signoff` from an empty build folder: the same fingerprint at all 20
stages, every own script passing, and SIGNOFF PASS (29 passed,
`rebuilt` included) (run r18, section 6).

Release 1.0 (commit 34e2d10, run r16) stays in the history. Its layout
can't be rebuilt from its commit (run r17), so its views should not be
used.

RTL freeze: the RTL is frozen at commit ac6cdef. The outline is fixed
with it: die 217.08 x 144.72 um, core 212.76 x 140.40 um (3:2, 53% of
the frozen RTL's synthesized cells and macros). One change followed
the freeze, for a reason from a report: commit 13c51ac registers the
wake unit's busy flags, because the clock-tree trials of run r07 showed
the wake register's input missing setup by 215 ps.

The table gives each target of the specification against its latest
measurement, the run that made it and that run's commit
(`runs/index.rst`).

The last column gives release 1.1 on the layout of run r22 (commit
643fed4; `signoff run signoff/hacc_eco1.toml` and `make eco1-own`).

| Target | Specification | Release 1.0.1 | Run, commit | Release 1.1 (r22) |
|---|---|---|---|---|
| Setup at SS, func | met at 941 ps | WNS +13.8 ps | r18, 2895b7d | +10.9 ps |
| Hold at SS, TT, FF, both modes | met | worst +6.8 ps (FF, shift) | r18, 2895b7d | worst +5.7 ps (FF, shift) |
| Skew within a domain | 80 ps | clk_core 54.4 ps, clk_div2 30.3 ps, clk_div4 3.3 ps, clk_reg 2.7 ps at SS; scan_clk 79.1 ps in shift | r18, 2895b7d, `make clock_report` | clk_core 55.1 ps, clk_div2 30.2 ps, clk_div4 3.4 ps, clk_reg 2.7 ps at SS; scan_clk 75.5 ps in shift |
| Skew across crossing endpoints | 80 ps | 55.0 ps at SS, 42.3 ps at FF, 46.2 ps at TT | r18, 2895b7d, `make clock_report` | 54.0 ps at SS, 42.4 ps at FF, 45.8 ps at TT |
| Insertion delay | 350 ps clk_core, 420 ps divided | 336.4 ps and 360.8 ps at SS | r18, 2895b7d, `make clock_report` | 337.0 ps and 357.5 ps at SS |
| Sustained throughput | at least 3.0 hits per cycle | 3.48 hits per cycle (model 3.49) | r18, 2895b7d, bench | 3.48 hits per cycle |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 16 from idle, RTL and final netlist | r18, 2895b7d, `make own-targets` | 15 awake, 16 from idle, RTL and final netlist |
| Slot close delay | 40 cycles | 40 cycles, RTL and final netlist | r18, 2895b7d, `make own-targets` | 40 cycles, RTL and final netlist |
| Idle power | at most 15% of full load | 2.5% (0.609 mW idle against 24.17 mW, standard cells at TT) | r18, 2895b7d, `make own-targets` | 2.5% (0.611 mW idle against 24.31 mW, standard cells at TT) |
| SLVT share | at most 35% of cells | 4.4% | r18, 2895b7d, `make own-targets` | 4.41% |
| Static IR drop | at most 3% per rail | 2.24% on VDD | r18, 2895b7d | 2.24% on VDD |
| Die area | at most 31,416 um2 | 31,416 um2 (217.08 x 144.72 um) | r18, 2895b7d | 31,416 um2, unchanged |
| Placed cells | about 50,000 (estimate) | 84,255 in the final database, 80,336 placed with taps; 72,584 synthesized | r18, 2895b7d | 85,423 in the final database (2,569 added, 1,401 removed) |
| Utilization | 53% at the start | 61.0% final | r18, 2895b7d | 61.4% final |
| Routing | M1 to M7, no violation | 0 overflow, 0 router violations, 598 mm | r18, 2895b7d | 0 router violations, 640 mm; 6,482 nets rerouted |
| Bench coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | r18, 2895b7d | 99.8% of lines, 98.5% of branches (patched RTL) |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20 | r18, 2895b7d | 29 of 30 and 20 of 20 |

Known weaknesses:

- Release 1.1 slows release paths that a new load or a longer route of
  a held net touches; 15 held cells on such paths or nets take their
  SLVT twins, and the worst slew at SS is 318.2 ps against 320 ps (run
  r22).
- Release 1.1's clock stage takes off the coupling that the ECO added
  only at the clock nets of the scan_clk sinks arriving more than 76 ps
  after the earliest at SS in shift; the ECO's coupling on other clock
  nets stays (run r21 counted 110.6 fF on all clock nets). It does
  take off more than the ECO added on those nets (28.3 fF against
  14.3 fF added), since a rerouted net leaves its release neighbours
  too, so those sinks now arrive earlier than in release 1.0.1; hold
  is judged by the sign-off on the result (run r22).
- `make release-fingerprints` misses on the views stage of release
  1.0.1 (run r22): OpenROAD's `write_sdc` orders two pairs of macro
  derates in the mode SDCs differently from session to session, while
  every layout stage and the committed views are equal (section
  Repeatability). The ECO's views have the same weakness.

- With two pending entries, one link alternating between two words of
  one bank is taken at about half rate, since a bank takes a queue entry
  only when an entry is sure to be free whatever its word
  (specification, section 5.2). The mixed workload is not limited.
- One mutant of the sign-off draw survives (29 of 30 caught): bit 3
  of a queue entry's increment held at 1 where two entries leave at
  once. It changes only the data of an entry that becomes invalid in the
  same update, so no output can show it.
- The final database holds 84,255 cells against the plan's estimate of
  about 50,000 (r18).
- The macros have typical-only timing views, so paths through them are
  estimates, and they have no layout (they are black boxes in DRC and
  LVS).
- The flow's shift-mode timing sessions do not find the paths from the
  register port's inputs into the core's access registers, which
  sign-off times (run r15, section 5 of its record). Their hold is
  closed by fixed delay stages sized from the sign-off figures (r16,
  and the same stages in r18).
- In release 1.0.1, scan_clk skew in shift meets its 80 ps limit at SS
  by 0.9 ps, and clk_core insertion meets its 350 ps limit by 13.6 ps
  (r18).
- Setup at SS is read after routing worse than on the global route
  for the paths that were repaired there: 30 to 46 ps in r15 and r16,
  58 ps in r18 (+15.3 ps after the global route's repair, -43.1 ps
  routed and extracted). The ECO closes that gap, in two rounds in r18.
- The placement stage still calls OpenROAD's `optimize_mirroring`,
  whose order among nets of equal length follows their addresses (run
  r17, section 4). Its result repeated in every build so far, and the
  stage's last legalization resets the orientations it sets, but a
  build whose `place` fingerprint differs would point there first.
- Repeatability was shown on one machine with its installed builds of
  OpenROAD, Yosys and KLayout. The fingerprints tell at which stage
  another machine or tool build departs from run r18.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/hacc.toml --only lock,design,bench,coverage,mutants`
and the same for release 1.1 (`signoff/hacc_eco1.toml`, on the patched copy),
the flow through placement (which stops on an SDC name that matches
nothing, an untimed endpoint or port, an illegal macro or an
unconnected supply), the floorplan and scan check
(`flow/check_floorplan.tcl`), scan stitching and the early sign-off run
on the placed, stitched database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make latency` | hit-to-bank-write latency, awake and from idle, and the slot close delay, on the RTL and on the final netlist without delays |
| `make model` | the reference model's tests and its throughput sweep |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone when its inputs' content changes |
| `make check` | floorplan, pin and scan-flop check of the placed database |
| `make early` | `signoff run --early` on the placed, stitched database |
| `make scan`, `make cts`, `make grt`, `make route` | scan stitching, clock tree, global route with its repair rounds (saved with the guides), detailed route |
| `make eco`, `make final` | ECO rounds on the routed design (slew, setup and hold at SS, hold at FF and in shift, one corner and mode a session, route of the changed nets only); fill and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs as read, pin order and scan chains |
| `make copy-views` | copies the LEF, Liberty and pin order of the build into `views/` |
| `make scan-sim`, `make xprop` | chain flush on the scan-inserted netlist; four-state reset check |
| `make clock_report` | skew, insertion and clock slew per corner and mode |
| `make measure` | latency, close delay and idle power ratio on the final database, failing on any miss or any run that can't be made |
| `make own-targets` | SLVT share, utilization, latency, close delay and idle power ratio |
| `make signoff` | the whole chain to GDS, the scripts above, the views and `signoff run --record`, then the release 1.1 ECO and its own scripts and sign-off |
| `make fingerprints` | the build's record of stage fingerprints (section Repeatability) |
| `make release-fingerprints` | holds the release 1.0.1 stages of the build to run r18's fingerprints |
| `make eco1-src`, `make eco1-synth` | the patched copy of release 1.1 and its synthesis |
| `make eco1` | the release 1.1 ECO on the release's final database: cones, edit, route and repair rounds, SLVT swaps of held cells, the clock stage, fill and GDS |
| `make eco1-fingerprints` | holds the ECO stages of the build to run r22's fingerprints |
| `make eco1-views`, `make eco1-copy-views` | views of the ECO layout, kept in `views/eco1/` |
| `make eco1-own` | every own script on the ECO layout: clock report, scan flush, four-state reset, SLVT share, utilization, latency, close delay, idle power |
| `make eco1-except`, `make eco1-picture` | the swept cells as `[frozen]` exceptions; the picture of the new cells |
| `make sign-function-eco1` | `signoff run signoff/hacc_eco1.toml --only lock,design,bench,coverage,mutants` |

Build results go to `build/`, which may be a link to a cache folder.

## Repeatability

The same commit builds the same layout and views. Each stage writes a
fingerprint of its result into its log and into
`build/flow/fingerprints.txt`: the SHA-256 of its database written as
DEF, with the stage's other files (netlists, guides, SPEF without its
date line, the GDS, which `flow/stream.py` writes without dates, and
the views). Two builds are compared stage by stage with
`diff BUILD_A/flow/fingerprints.txt BUILD_B/flow/fingerprints.txt`.
The `.odb` files themselves are no fingerprint: two writes of the same
design can differ in a few bytes of net records that no result shows
(run r17, section 5).

What this rests on, from the search of run r17:

- The flow's own scripts take no order from Tcl object handles, which
  spell memory addresses (the clock tree stage did, and was mended).
- The clock tree stage does not call OpenROAD's `optimize_mirroring`,
  whose order follows the nets' addresses. The placement stage still
  calls it; its result repeated in every build so far, and its
  fingerprint is the check.
- Every OpenROAD session of the flow runs with `setarch -R` (no address
  randomization).
- The detailed router's result does not depend on its thread count (7
  and 8 threads gave the same DEF), nor did placement's (4 and 8).

The ECO of release 1.1 writes its stages' fingerprints into
`build/eco1/flow/fingerprints.txt` the same way. In run r22 the fresh
clone of 20c4883 built the same fingerprint at all 26 ECO stages of run
r21, and the main build the same at the 24 stages before the clock
stage; clone A of run r22, taken to 643fed4, wrote the main build's
fingerprint at all 30 stages, the clock stage and the GDS included
(`make eco1-fingerprints`, which compares a build with
`runs/r22_eco1_fingerprints.txt`).

The views stage of release 1.0.1 no longer repeats run r18's
fingerprint (run r22, section 1): a fresh clone and a second build
folder both wrote `2bccd077` against r18's `be087169`, while all 19
layout stages and the committed views (LEF, Liberty at SS, TT and FF,
pin order) are equal. The cause is OpenROAD's `write_sdc`: it writes
the cell derates of the two macro libraries into the mode SDCs in an
order that varies between sessions (the two ECO builds of run r22
differ only there), and with those two pairs of lines swapped in both
mode SDCs of the r22 views the fingerprint is r18's. The constraints
are the same; only their order differs. Mending it means sorting those
lines in `flow/views.tcl`, a release flow script that release 1.1 does
not edit, so `make release-fingerprints` fails on it, `make signoff`
ends with a failure after both sign-off runs, and the item stands in
`signoff/pending`.

Repeatability was shown on one machine with its installed tool builds.
Another machine or another build of OpenROAD may give another layout
from the same commit; the fingerprints then show at which stage.

## Tools

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
SIGNOFF PASS from `signoff run signoff/hacc.toml` signs the block off,
and from `signoff run signoff/hacc_eco1.toml` release 1.1.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration datasheet, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, latency bench, macro and cell models |
| `model/` | reference model, cycle model and throughput sweep |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `views/` | LEF, Liberty and pin order written by `make views`, held to the build by sign-off; `views/eco1/` those of release 1.1 |
| `eco/` | release 1.1: RTL and testbench patches, design description, ECO scripts and the planted fault |
| `tests/` | run scripts of the project's own simulations |
