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

![Routed block, run r05](doc/images/layout.png)

Routed and filled block of run r05 (picture drawn by `flow/image.tcl`,
reduced to 600 pixels): correction tables in facing pairs at the west
corners, bank macros in facing pairs along the north and south edges,
link pins on the west edge, the stream at the east edge.

## Status

The design is **not signed off**. The frozen RTL has been taken
through synthesis, placement, scan stitching, clock tree, routing and
fill to a GDS (runs r04 and r05), stage by stage in one build folder;
`make signoff` has not yet been run end to end from a clean checkout.
The whole sign-off run on that layout (r06) passes 24 checks, among them bench,
coverage, mutants, gate-level simulation, equivalence, DRC, LVS,
routing, power and IR drop. It misses setup and hold slack, clock-pin
skew at the shift-mode scan port and slew on 176 pins, all traced to a
clock tree that is not yet balanced. Each miss stands in
`signoff/pending` with its figure, and the repeated run gives SIGNOFF
OPEN (25 passed; open: slack, clocks, electrical).

RTL freeze: the RTL is frozen at commit ac6cdef. The outline is fixed
with it: die 217.08 x 144.72 um, core 212.76 x 140.40 um (3:2, 53% of
the frozen RTL's synthesized cells and macros).

The table gives each target of the specification against its latest
measurement and the run that made it (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | met at 941 ps | WNS -139 ps, 271 endpoints | r06 |
| Hold at SS, TT, FF, both modes | met | worst -190 ps (shift, scan_out[4]); -77 ps func SS | r06 |
| Skew within a domain | 80 ps | clk_core 96 ps, clk_div2 67 ps, clk_div4 25 ps at SS; scan_clk 414 ps | r05, `make clock_report` |
| Skew across crossing endpoints | 80 ps | 132 ps at SS | r05, `make clock_report` |
| Insertion delay | 350 ps clk_core, 420 ps divided | 469 ps and 519 ps at SS | r05, `make clock_report` |
| Sustained throughput | at least 3.0 hits per cycle | 3.47 hits per cycle (model 3.49) | r06 bench |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 15 from idle | `make latency` at c5c69f5 |
| Idle power | at most 15% of full load | 2.0% (0.42 mW idle) | `make own-targets` on r05 |
| SLVT share | at most 35% of cells | 1.9% | `make own-targets` on r05 |
| Static IR drop | at most 3% per rail | passed | r06 |
| Placed cells | about 50,000 (estimate) | 80,594 placed with taps; 73,023 synthesized | r04 |
| Utilization | 53% at the start | 53.7% floorplan, 60.8% final | r05 |
| Routing | M1 to M7, no violation | 0 overflow, 0 router violations, 566 mm | r05, r06 |
| Bench coverage | 90% of lines and branches | passed | r06 |
| Mutants | 85% and 70% caught | 27 of 30 and 20 of 20 | r06 |

Known weaknesses:

- With two pending entries, one link alternating between two words of
  one bank is taken at about half rate, since a bank takes a queue entry
  only when an entry is sure to be free whatever its word
  (specification, section 5.2). The mixed workload is not limited.
- Three mutants of the sign-off draw survive (27 of 30 caught, above
  the bar): the bank's room-for-two flag held true, the read-modify-write
  sum's room check, and one increment bit of a queue entry held at 1.
  The bench reaches none of their cases yet.
- The placed design holds about 80,000 cells against the plan's
  estimate of about 50,000.
- The macros have typical-only timing views, so paths through them are
  estimates, and the bank macros have no layout (they are black boxes
  in DRC and LVS).
- The hand-off views other than the netlist, GDS and SDC (LEF, Liberty,
  SPEF of the block) are not yet built by the Makefile.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/hacc.toml --only lock,design,bench,mutants`,
the flow through placement (which stops on an SDC name that matches
nothing, an untimed endpoint or port, an illegal macro or an
unconnected supply), the floorplan and scan check
(`flow/check_floorplan.tcl`), scan stitching and the early sign-off run
on the placed, stitched database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make latency` | the hit-to-bank-write latency run, awake and from idle |
| `make model` | the reference model's tests and its throughput sweep |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone when its inputs' content changes |
| `make check` | floorplan, pin and scan-flop check of the placed database |
| `make early` | `signoff run --early` on the placed, stitched database |
| `make scan`, `make cts`, `make route`, `make final` | scan stitching, clock tree, routing, fill and GDS |
| `make scan-sim`, `make xprop` | chain flush on the scan-inserted netlist; four-state reset check |
| `make clock_report` | skew, insertion and clock slew per corner and mode |
| `make own-targets` | SLVT share, utilization, latency and idle power ratio |
| `make signoff` | the whole chain to GDS, the scripts above and `signoff run` |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
SIGNOFF PASS from `signoff run signoff/hacc.toml` signs the block off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level testbench, latency bench, macro and cell models |
| `model/` | reference model, cycle model and throughput sweep |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `tests/` | run scripts of the project's own simulations |
