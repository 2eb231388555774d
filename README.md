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

![Routed block, run r24](doc/images/layout.png)

Routed and filled block of run r24 (picture drawn by `flow/image.tcl`
through `make build/flow/6_final.png`, reduced to 600 pixels):
correction tables in facing pairs at the west corners, bank macros in
facing pairs along the north and south edges, link pins on the west
edge, the stream at the east edge. Every release since 1.0.1 keeps this
floorplan and pin order.

## Status

Release **1.2** is current, at commit 3b7f6a3, run r24. It repairs
four faults of the core reset and the register map in release 1.1's
RTL and the shift-mode timing of the flow and hand-off constraints, in
a new layout built by the release flow. The RTL and testbench are
release 1.0.1's with the patches of release 1.1 (`eco/rtl.patch`,
`eco/tb.patch`) and of release 1.2 (`patch/`) applied to a copy.

Release 1.2 is **not signed off**. `signoff run signoff/hacc.toml` on
the layout of run r24 gives SIGNOFF OPEN: 28 passed; open: electrical, goals; not applicable: frozen, antenna, levels, record. Two items are open
(`signoff/pending`):

- Throughput: the workload with slots closing while the readout runs
  sustains 2.06 hits per cycle against at least 3.0 (specification,
  section 12.1). The requirements' figure for two pending entries, 2
  hits per cycle, is met. Meeting 3.0 needs a change of the crossbar
  and the banks' take rule.
- Port buffer: `scan_mode`, which the shift constraints now time,
  meets the clock muxes and the root gate with no buffer between
  (sign-off check `electrical`). The flow buffers only inputs that
  feed flip-flops; mending it needs a buffer in the layout.

| Release | Built from | Layout | Signed off |
|---|---|---|---|
| 1.2 (current) | 3b7f6a3 | run r24 | no: run r24, SIGNOFF OPEN (throughput goal, scan_mode port buffer) |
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

Each target of the specification against release 1.2, measured on the
layout of run r24 (`signoff run signoff/hacc.toml`, `make
clock_report` and `make own-targets`). The figures of earlier releases
are in the integration datasheet, section 11.6.

| Target | Specification | Release 1.2 | Run |
|---|---|---|---|
| Setup at SS, func | met at 941 ps | WNS +17.2 ps | r24 |
| Hold at SS, TT, FF, both modes | met | worst +9.6 ps (FF, func); +9.9 ps in shift (FF) | r24 |
| Skew within a domain | 80 ps | clk_core 64.2, clk_div2 38.9, clk_div4 4.0, clk_reg 1.5 ps at SS; scan_clk 68.9 ps in shift | r24 |
| Skew across crossing endpoints | 80 ps | 56.3 ps at SS, 39.0 ps at FF, 44.7 ps at TT | r24 |
| Insertion delay | 350 ps clk_core, 420 ps divided | 340.6 ps and 356.2 ps at SS | r24 |
| Sustained throughput | at least 3.0 hits per cycle | **missed**: 2.06 (peak in one word), 2.68 (peak on a boundary), slots closing every 260 hits a link with the readout running; the requirements' 2 hits per cycle at two pending entries is met | r24 |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 16 from idle, RTL and final netlist | r24 |
| Slot close delay | 40 cycles | 40 cycles, RTL and final netlist | r24 |
| Idle power | at most 15% of full load | 2.43% (standard cells at TT) | r24 |
| SLVT share | at most 35% of cells | 4.05% | r24 |
| Static IR drop | at most 3% per rail | 2.57% on VDD, 2.46% on VSS | r24 |
| Die area | at most 31,416 um2 | 31,416 um2 (217.08 x 144.72 um) | r24 |
| Placed cells | about 50,000 (estimate) | 89,028 in the final database, fillers left out (4,874 taps and 20 macros included) | r24 |
| Utilization | 53% at the start | 61.01% final | r24 |
| Routing | M1 to M7, no violation | 0 router violations, 589 mm; sign-off routing and DRC passed | r24 |
| Bench coverage | 90% of lines and branches | 99.8% of lines, 98.5% of branches | r24 |
| Mutants | 85% and 70% caught | 29 of 30 and 19 of 20 | r24 |

## Build and test

The test command, which `.ci/run` calls:

    make ci

It makes the patched copy (`build/src`), runs `signoff run
signoff/hacc.toml --only lock,design,bench,coverage,mutants` on it, the
flow through placement (which stops on an SDC name that matches
nothing, an untimed endpoint or port, an illegal macro or an
unconnected supply), the floorplan and scan check
(`flow/check_floorplan.tcl`), scan stitching and the early sign-off run
on the placed, stitched database. It took 41 minutes at commit 9083a9f,
on a machine shared with the sign-off run of run r24.

The whole hand-off, from a clean checkout:

    make signoff

It builds release 1.2 to GDS, runs the scan flush, four-state reset,
clock report and own targets, writes the views, runs `signoff run
signoff/hacc.toml --record` and `make release-fingerprints`. Any
failure fails the target. SIGNOFF OPEN, where every failure stands in
`signoff/pending`, exits 0, so the target can pass while the release is
not signed off: read the verdict line. For release 1.2 its steps were run one by one
(run record r24).

| Target | What it does |
|---|---|
| `make src` | the patched copy of the RTL, testbench and test scripts in `build/src` |
| `make bench`, `make model`, `make latency` | the copy's testbench in Verilator; the reference model and throughput sweep; latency and close delay on RTL and final netlist |
| `make synth` ... `make final` | the flow stages (synth, floorplan, place, scan, cts, grt, route, eco, final), each redone when its inputs' content changes |
| `make check`, `make early` | floorplan, pin and scan check; `signoff run --early` on the placed, stitched database |
| `make views`, `make copy-views` | hand-off views; the LEF, Liberty and pin order copied into `views/` |
| `make scan-sim`, `make xprop`, `make measure` | chain flush on the scan-inserted netlist; four-state reset check; latency, close delay and idle power on the final database |
| `make clock_report`, `make own-targets` | skew, insertion and clock slew per corner and mode; SLVT share, utilization, latency, close delay, idle power |
| `make fingerprints`, `make release-fingerprints` | the build's stage fingerprints; held to `runs/r24_fingerprints.txt` |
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
| `patch/` | release 1.2: RTL and testbench patches, design description of the copy, planted faults |
| `eco/` | release 1.1: RTL and testbench patches (applied by every build), ECO scripts that run at db091a8 |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | run table, run records and fingerprint records |
| `views/` | LEF, Liberty and pin order of release 1.2 written by `make views`; `views/eco1/` those of release 1.1 |
| `tests/` | run scripts of the project's own simulations |
