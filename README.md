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

![Routed block, run r18](doc/images/layout.png)

Routed and filled block of run r18 (picture drawn by `flow/image.tcl`
through `make build/flow/6_final.png`, reduced to 600 pixels):
correction tables in facing pairs at the west corners, bank macros in
facing pairs along the north and south edges, link pins on the west
edge, the stream at the east edge. Release 1.1 keeps this floorplan,
placement and clock trees and adds 2,569 cells.

## Status

Release **1.1.1** is current and **signed off**, at commit db091a8, run
r23. It is release 1.1's layout (run r22) with hand-off views that
repeat from build to build. In run r23 a fresh clone of db091a8, with
an empty build folder and an empty `HOME`, ran `make signoff` once, to
exit 0 (4 h 18 min): release 1.0.1 rebuilt with run r18's fingerprint
at all 20 stages, every own script passing and SIGNOFF PASS of `hacc`
(28 passed); then the release 1.1 ECO with run r22's fingerprint at all
30 stages and the views as recorded, every own script passing and
SIGNOFF PASS of `hacc-eco1` (30 passed; `lock` has nothing to compare
in a clone).

| Release | Built from | Layout | Signed off |
|---|---|---|---|
| 1.1.1 (current) | db091a8 | run r22, rebuilt by r23 | run r23: `hacc` and `hacc-eco1`, `make signoff` exit 0 |
| 1.1 | 643fed4 | run r22 | run r22: `hacc-eco1`, 31 passed |
| 1.0.1 | 9a62381 | run r18 | run r18: `hacc --release`, 30 passed |
| 1.0 | 34e2d10 | run r16 | not rebuildable from its commit (run r17) |

Release 1.1.1 ships two layouts, as release 1.1 does: release 1.0.1's
(views in `views/`) and the ECO layout of release 1.1 with the count
aliases (views in `views/eco1/`). What each release changed, the
repeatability notes and the known weaknesses are in the integration
datasheet, sections 10 to 12; each run's record is in `runs/`.

## Targets

Each target of the specification against release 1.1.1, the ECO layout
of run r22, measured again in run r23 (`signoff run
signoff/hacc_eco1.toml` and `make eco1-own`). Release 1.0.1's figures
are in the integration datasheet, section 11.5.

| Target | Specification | Release 1.1.1 | Run |
|---|---|---|---|
| Setup at SS, func | met at 941 ps | WNS +10.9 ps | r22, r23 |
| Hold at SS, TT, FF, both modes | met | worst +5.7 ps (FF, shift) | r22, r23 |
| Skew within a domain | 80 ps | clk_core 55.1, clk_div2 30.2, clk_div4 3.4, clk_reg 2.7 ps at SS; scan_clk 75.5 ps in shift | r22, r23 |
| Skew across crossing endpoints | 80 ps | 54.0 ps at SS, 42.4 ps at FF, 45.8 ps at TT | r22, r23 |
| Insertion delay | 350 ps clk_core, 420 ps divided | 337.0 ps and 357.5 ps at SS | r22, r23 |
| Sustained throughput | at least 3.0 hits per cycle | 3.48 hits per cycle | r22, r23 |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 16 from idle, RTL and final netlist | r22, r23 |
| Slot close delay | 40 cycles | 40 cycles, RTL and final netlist | r22, r23 |
| Idle power | at most 15% of full load | 2.51% (standard cells at TT) | r22, r23 |
| SLVT share | at most 35% of cells | 4.41% | r22, r23 |
| Static IR drop | at most 3% per rail | 2.24% on VDD | r22, r23 |
| Die area | at most 31,416 um2 | 31,416 um2 (217.08 x 144.72 um) | r22, r23 |
| Placed cells | about 50,000 (estimate) | 85,423 in the final database | r22 |
| Utilization | 53% at the start | 61.39% final | r22, r23 |
| Routing | M1 to M7, no violation | 0 router violations, 640 mm | r22, r23 |
| Bench coverage | 90% of lines and branches | 99.8% of lines, 98.5% of branches | r22, r23 |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20 | r22, r23 |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` for both
configurations (`signoff/hacc.toml`, and `signoff/hacc_eco1.toml` on
the patched copy of release 1.1), the flow through placement (which
stops on an SDC name that matches nothing, an untimed endpoint or port,
an illegal macro or an unconnected supply), the floorplan and scan
check (`flow/check_floorplan.tcl`), scan stitching and the early
sign-off run on the placed, stitched database. It takes about 16
minutes.

The whole hand-off, from a clean checkout:

    make signoff

It builds release 1.0.1 to GDS, runs the scan flush, four-state reset,
clock report and own targets, writes the views, runs `signoff run
signoff/hacc.toml --record` and `make release-fingerprints`; then it
builds the ECO of release 1.1 on that database, writes its views, runs
its own scripts, `make eco1-fingerprints` and `signoff run
signoff/hacc_eco1.toml --record`. Any failure fails the target. It
took 4 h 18 min in run r23 at 8 threads on 15 cores.

| Target | What it does |
|---|---|
| `make bench`, `make model`, `make latency` | the testbench in Verilator; the reference model and throughput sweep; latency and close delay on RTL and final netlist |
| `make synth` ... `make final` | the release flow stages (synth, floorplan, place, scan, cts, grt, route, eco, final), each redone when its inputs' content changes |
| `make check`, `make early` | floorplan, pin and scan check; `signoff run --early` on the placed, stitched database |
| `make views`, `make copy-views` | hand-off views of release 1.0.1; the LEF, Liberty and pin order copied into `views/` |
| `make scan-sim`, `make xprop`, `make measure` | chain flush on the scan-inserted netlist; four-state reset check; latency, close delay and idle power on the final database |
| `make clock_report`, `make own-targets` | skew, insertion and clock slew per corner and mode; SLVT share, utilization, latency, close delay, idle power |
| `make fingerprints`, `make release-fingerprints` | the build's stage fingerprints; held to `runs/r23_fingerprints.txt` |
| `make eco1` | the release 1.1 ECO: cones, edit, route and repair rounds, SLVT swaps, clock stage, fill and GDS |
| `make eco1-views`, `make eco1-copy-views` | views of the ECO layout, kept in `views/eco1/` |
| `make eco1-own`, `make eco1-fingerprints` | every own script on the ECO layout; its stages held to `runs/r23_eco1_fingerprints.txt` |
| `make sign-function`, `make sign-function-eco1` | the function checks of either configuration |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3,
GNU make and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. Only SIGNOFF PASS from `signoff run signoff/hacc.toml`
signs off release 1.0.1's layout, and from `signoff run
signoff/hacc_eco1.toml` the ECO layout of release 1.1.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration datasheet (releases, repeatability, weaknesses), design review table |
| `rtl/`, `tb/`, `model/` | SystemVerilog, one module per file; testbenches with macro and cell models; reference and cycle model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `eco/` | release 1.1: RTL and testbench patches, design description, ECO scripts and `eco1.mk`, the planted fault |
| `signoff/` | sign-off configurations and the locked limits |
| `runs/` | run table, run records and fingerprint records |
| `views/` | LEF, Liberty and pin order of release 1.0.1 written by `make views`; `views/eco1/` those of release 1.1 |
| `tests/` | run scripts of the project's own simulations |
