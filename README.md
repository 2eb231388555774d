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

![Routed block, run r08](doc/images/layout.png)

Routed and filled block of run r08 (picture drawn by `flow/image.tcl`,
reduced to 600 pixels): correction tables in facing pairs at the west
corners, bank macros in facing pairs along the north and south edges,
link pins on the west edge, the stream at the east edge.

## Status

The design is **not signed off**. `make signoff` has rebuilt it from a
clean checkout to a routed, filled design and GDS and run the project's
scripts and the whole sign-off command in both modes at every corner
(run r08, commit 0414f91). That build was then taken through the
changed clock-tree stage and the new ECO stage (run r10, commit
05ef521). In r10, 25 checks pass, among them bench, coverage, mutants,
gate-level simulation, equivalence, DRC, LVS, routing, power and IR
drop, as do slew, port buffers and port skew. What is left is small:
setup misses by 1.8 ps on 2 endpoints, hold at FF by 10 ps on 17 scan
paths, hold in shift mode by up to 21 ps on the register port's inputs,
and the clock report misses three targets at SS by 2 to 36 ps. Each
miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL is frozen at commit ac6cdef. The outline is fixed
with it: die 217.08 x 144.72 um, core 212.76 x 140.40 um (3:2, 53% of
the frozen RTL's synthesized cells and macros). One change followed
the freeze, for a reason from a report: commit 13c51ac registers the
wake unit's busy flags, because the clock-tree trials of run r07 showed
the wake register's input missing setup by 215 ps.

The table gives each target of the specification against its latest
measurement and the run that made it (`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, func | met at 941 ps | WNS -1.8 ps, 2 endpoints | r10 |
| Hold at SS, TT, FF, both modes | met | func SS and TT met; func FF -10 ps (17 endpoints); shift -18 to -21 ps on reg_wdata | r10 |
| Skew within a domain | 80 ps | clk_core 61 ps, clk_div2 47 ps, clk_div4 4 ps, clk_reg 1 ps at SS; scan_clk 82 ps in shift | r10, `make clock_report` |
| Skew across crossing endpoints | 80 ps | 88 ps at SS, 66 ps at FF, 74 ps at TT | r10, `make clock_report` |
| Insertion delay | 350 ps clk_core, 420 ps divided | 386 ps and 414 ps at SS | r10, `make clock_report` |
| Sustained throughput | at least 3.0 hits per cycle | 3.48 hits per cycle (model 3.49) | r08 bench |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 16 from idle | r08, `make latency` |
| Idle power | at most 15% of full load | 2.0% (0.46 mW idle against 22.9 mW) | r08, `make own-targets` |
| SLVT share | at most 35% of cells | 2.3% | r08, `make own-targets` |
| Static IR drop | at most 3% per rail | passed | r10 |
| Placed cells | about 50,000 (estimate) | 80,192 placed with taps; 72,604 synthesized | r08 |
| Utilization | 53% at the start | 57.7% placed, 60.7% final | r08 |
| Routing | M1 to M7, no violation | 0 overflow, 0 router violations, 612 mm | r10 |
| Bench coverage | 90% of lines and branches | passed | r10 |
| Mutants | 85% and 70% caught | 29 of 30 and 20 of 20 | r10 |

Known weaknesses:

- With two pending entries, one link alternating between two words of
  one bank is taken at about half rate, since a bank takes a queue entry
  only when an entry is sure to be free whatever its word
  (specification, section 5.2). The mixed workload is not limited.
- One mutant of the sign-off draw survives (29 of 30 caught): bit 3
  of a queue entry's increment held at 1 where two entries leave at
  once. It changes only the data of an entry that becomes invalid in the
  same update, so no output can show it.
- The placed design holds about 80,000 cells against the plan's
  estimate of about 50,000.
- The macros have typical-only timing views, so paths through them are
  estimates, and the bank macros have no layout (they are black boxes
  in DRC and LVS).
- The ECO stage repairs hold with SS and FF loaded together, where the
  divided clocks take the SS latency up to their divider at FF too, so
  it adds about 50 ps more hold delay into the divided trees than
  sign-off asks for.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/hacc.toml --only lock,design,bench,coverage,mutants`,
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
| `make scan`, `make cts`, `make route` | scan stitching, clock tree, routing |
| `make eco`, `make final` | slew, hold and setup repair on the routed design with a full reroute; fill and GDS |
| `make views` | hand-off views: GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF, the mode SDCs as read, pin order and scan chains |
| `make copy-views` | copies the LEF, Liberty and pin order of the build into `views/` |
| `make scan-sim`, `make xprop` | chain flush on the scan-inserted netlist; four-state reset check |
| `make clock_report` | skew, insertion and clock slew per corner and mode |
| `make measure` | latency, close delay and idle power ratio on the final database, failing on any miss or any run that can't be made |
| `make own-targets` | SLVT share, utilization, latency, close delay and idle power ratio |
| `make signoff` | the whole chain to GDS, the scripts above, the views and `signoff run --record` |

Build results go to `build/`, which may be a link to a cache folder.

## Tools

The project needs the installed sign-off command `signoff`, Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Only
SIGNOFF PASS from `signoff run signoff/hacc.toml` signs the block off.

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
| `views/` | LEF, Liberty and pin order written by `make views`, held to the build by sign-off |
| `tests/` | run scripts of the project's own simulations |
