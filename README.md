# hacc: EELS histogram accumulator

`hacc` builds energy-loss histograms inside the readout ASIC of an
electron-counting camera, one block per sensor quadrant. Four 64-bit
hit links feed four correction lanes (table offset, time-walk, slot and
drift), a 4-to-16 crossbar merges hits that meet on one bank word, and
sixteen banks accumulate saturating 16-bit counts by read-modify-write
on the 2:1 divided clock. Closed scan slots stream out on a 64-bit
AXI4-Stream, clearing as they are read. A drift tracker on the 4:1
divided clock follows the zero-loss peak, and a request/acknowledge
port on its own clock loads the tables and settings; since release 1.1
the five event counts can also be read and cleared in one access. The
block is implemented flat on ASAP7 at 1.0625 GHz (SS, 0.63 V, 100 C, 5%
OCV) with 4 table macros and 16 bank macros.

![Routed block, run r26](doc/images/layout.png)

Routed and filled block of run r26 (picture drawn by `flow/image.tcl`
through `make build/flow/6_final.png`, reduced to 600 by 400 pixels in 256 colors by ImageMagick's `convert`):
correction tables in facing pairs at the west corners, bank macros in
facing pairs along the north and south edges, link pins on the west
edge, the stream at the east edge. Every release since 1.0.1 keeps this
floorplan and pin order.

## Status

Release **1.3.1** is current, at commit a0ea187, run r26. It
keeps release 1.3's function, RTL, constraints and layout up to the
route, and mends three items of release 1.3 in the flow: each ECO round
now ends with a hold check at FF in func, at SS in shift and at FF in
shift on its own extraction and runs again on a miss, the ECO makes the
late clk_core crossing delay stages stronger, and the views stage
writes the timing models' groups in a fixed order. The testbench gains
two checks (`patch/tb_1_3_1.patch`). The RTL and testbench are release
1.0.1's with the patches of release 1.1 (`eco/rtl.patch`,
`eco/tb.patch`), release 1.2 (`patch/rtl.patch`, `patch/tb.patch`),
release 1.3 (`patch/rtl_1_3.patch`, `patch/tb_1_3.patch`) and release
1.3.1 (`patch/tb_1_3_1.patch`) applied to a copy.

Release 1.3.1 is **not signed off**. `signoff run signoff/hacc.toml`
on the layout of run r26, in the main build, gives SIGNOFF FAIL: 29
checks pass (slack, electrical, mutants with 30 of 30 and faults with
8 of 8 among them), `goals` stays open for the throughput, which
`signoff/pending` lists, and `record` fails because `runs/signoff.csv`
still held two figures of release 1.2's layout that release 1.3's new
route moved (wire length 573,705 against 589,206 um, excepted
endpoints 774 against 758). Those two figures were then recorded from
this layout by `signoff run --only routing,exceptions --record`; no
whole sign-off run has been made since. Every target of the
specification but the throughput is met, the clock report included
(clk_core insertion 338.7 ps at SS, limit 350).

`make signoff` from a fresh clone of a0ea187 (empty build folder and
`HOME`) was still running its sign-off when this commit was made. It
had built all 19 layout stages and the views with run r26's
fingerprints, and every own script had passed: scan flush, four-state
reset, clock report (every target met), SLVT share, utilization,
latency, close delay and idle power. Its sign-off had passed
13 checks and failed none by 21:45 (run record r26, section 3.3).

- Throughput: the workload with slots closing while the readout runs
  sustains at least 2.0 hits per cycle with the peak in one bank word
  and at least 2.6 with the peak on a boundary, against at least 3.0
  (specification, section 12.1). The requirements' figure for two
  pending entries, 2 hits per cycle, is met. Meeting 3.0 needs a
  change of the crossbar and the banks' take rule.

| Release | Built from | Layout | Signed off |
|---|---|---|---|
| 1.3.1 | a0ea187 | run r26 | no: run r26, SIGNOFF FAIL (record: two figures of release 1.2 recorded; throughput goal open), every other check passed |
| 1.3 | efb4dcd | run r25 | no: run r25, SIGNOFF FAIL (hold on one path; throughput goal); clk_core insertion 350.4 ps |
| 1.2 | 3b7f6a3 | run r24 | no: run r24, SIGNOFF OPEN (throughput goal, scan_mode port buffer) |
| 1.1.1 | db091a8 | run r22, rebuilt by r23 | run r23: `hacc` and `hacc-eco1`, `make signoff` exit 0 |
| 1.1 | 643fed4 | run r22 | run r22: `hacc-eco1`, 31 passed |
| 1.0.1 | 9a62381 | run r18 | run r18: `hacc --release`, 30 passed |
| 1.0 | 34e2d10 | run r16 | not rebuildable from its commit (run r17) |

Release 1.1's ECO scripts (`eco/` apart from its two patches), its
sign-off configurations (`signoff/hacc_eco1*.toml`) and its views
(`views/eco1/`) stay in the tree but are no longer built or run. They
run at commit db091a8, whose `make signoff` builds release 1.0.1 and
the ECO on it. What each release changed, the repeatability notes and
the known weaknesses are in the integration datasheet, sections 10 to
12, and each run's record is in `runs/`.

## Targets

Each target of the specification against release 1.3.1, measured on
the layout of run r26 (`signoff run signoff/hacc.toml`, `make
clock_report` and `make own-targets` in the main build). The figures of
earlier releases are in the integration datasheet, section 11.7.

| Target | Specification | Release 1.3.1 | Run |
|---|---|---|---|
| Setup at SS, func | met at 941 ps | WNS +17.0 ps (`u_regs.read_data[14]`) | r26 |
| Hold at SS, TT, FF, both modes | met | worst +9.7 ps (FF, func and shift), +16.8 ps at TT, +30.1 ps at SS | r26 |
| Skew within a domain | 80 ps | clk_core 51.6, clk_div2 33.7, clk_div4 4.7, clk_reg 1.2 ps at SS; scan_clk 70.9 ps in shift | r26 |
| Skew across crossing endpoints | 80 ps | 59.8 ps at SS, 41.7 ps at FF, 46.8 ps at TT | r26 |
| Insertion delay | 350 ps clk_core, 420 ps divided | 338.7 ps clk_core; 362.8 ps divided, at SS | r26 |
| Sustained throughput | at least 3.0 hits per cycle | **missed**: at least 2.0 (peak in one word) and 2.6 (peak on a boundary) with slots closing every 260 hits a link and the readout running (seeds 1 to 64: 2.010 to 2.097 and 2.629 to 2.693); the requirements' 2 hits per cycle at two pending entries is met | r26 |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 16 from idle, RTL and final netlist | r26 |
| Slot close delay | 40 cycles | 40 cycles, RTL and final netlist | r26 |
| Idle power | at most 15% of full load | 2.48% (0.587 mW idle against 23.638 mW, standard cells at TT) | r26 |
| SLVT share | at most 35% of cells | 4.22% | r26 |
| Static IR drop | at most 3% per rail | 2.57% on VDD, 2.46% on VSS | r26 |
| Die area | at most 31,416 um2 | 31,416 um2 (217.08 x 144.72 um) | r26 |
| Placed cells | about 50,000 (estimate) | 88,604 in the final database, fillers left out (taps and 20 macros included) | r26 |
| Utilization | 53% at the start | 60.91% final | r26 |
| Routing | M1 to M7, no violation | 0 router violations; sign-off routing and DRC passed | r26 |
| Bench coverage | 90% of lines and branches | passed (`coverage`, 3 of 3) | r26 |
| Mutants | 85% and 70% caught | 30 of 30 and 20 of 20 | r26 |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It makes the patched copy (`build/src`), runs `signoff run
signoff/hacc.toml --only lock,design,bench,coverage,mutants` on it, the
flow through placement (which stops on an SDC name that matches
nothing, an untimed endpoint or port, an illegal macro or an
unconnected supply), the floorplan and scan check
(`flow/check_floorplan.tcl`), scan stitching and the early sign-off run
on the placed, stitched database. It took 45 minutes (`.ci/run` on a
fresh clone of efb4dcd, exit 0), on a machine shared with the sign-off
run of run r25.

The whole hand-off, from a clean checkout:

    make signoff

It builds release 1.3.1 to GDS, runs the scan flush, four-state reset,
clock report and own targets, writes the views, runs `signoff run
signoff/hacc.toml --record` and `make release-fingerprints`. Any
failure fails the target. SIGNOFF OPEN, where every failure stands in
`signoff/pending`, exits 0, so the target can pass while the release is
not signed off: read the verdict line. For release 1.3.1 a fresh clone of a0ea187 (empty build folder and
`HOME`) built all 20 stages, the views included, with run r26's
fingerprints and passed every own script; its sign-off run had not
ended when this commit was made (run record r26, section 3.3). In the
main build the sign-off fails `record` on two figures recorded for
release 1.2's layout (recorded anew since), and leaves the throughput
goal open.

| Target | What it does |
|---|---|
| `make src` | the patched copy of the RTL, testbench and test scripts in `build/src` |
| `make bench`, `make model`, `make latency` | the copy's testbench in Verilator; the reference model and throughput sweep; latency and close delay on RTL and final netlist |
| `make synth` ... `make final` | the flow stages (synth, floorplan, place, scan, cts, grt, route, eco, final), each redone when its inputs' content changes |
| `make check`, `make early` | floorplan, pin and scan check; `signoff run --early` on the placed, stitched database |
| `make views`, `make copy-views` | hand-off views; the LEF, Liberty and pin order copied into `views/` |
| `make scan-sim`, `make xprop`, `make measure` | chain flush on the scan-inserted netlist; four-state reset check; latency, close delay and idle power on the final database |
| `make clock_report`, `make own-targets` | skew, insertion and clock slew per corner and mode; SLVT share, utilization, latency, close delay, idle power |
| `make fingerprints`, `make release-fingerprints` | the build's stage fingerprints; held to `runs/r26_fingerprints.txt` |
| `make sign-function` | the function checks of `signoff/hacc.toml` |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3,
GNU make and patch, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/hacc.toml`
signs off the layout.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration datasheet (releases, repeatability, weaknesses), design review table |
| `rtl/`, `tb/`, `model/` | release 1.0.1's SystemVerilog, one module per file, and testbenches with macro and cell models; reference and cycle model |
| `patch/` | releases 1.2, 1.3 and 1.3.1: RTL and testbench patches, design description of the copy, planted faults |
| `eco/` | release 1.1: RTL and testbench patches (applied by every build), ECO scripts that run at db091a8 |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records and fingerprint records |
| `views/` | LEF, Liberty and pin order of run r26 written by `make views`; `views/eco1/` those of release 1.1 |
| `tests/` | run scripts of the project's own simulations |
