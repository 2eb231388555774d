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

![Placed block, run r03](doc/images/place.png)

Placed block of run r03 (picture drawn by `flow/image.tcl`, reduced to
600 pixels): correction tables in facing pairs at the west corners,
bank macros in facing pairs along the north and south edges, link pins
on the west edge, the stream at the east edge.

## Status

The design is **not signed off**. The trial netlist is placed and meets
setup at SS with ideal clocks. Clock trees, routing, GDS and the whole
sign-off run are the next stage of work.

RTL freeze: the RTL is frozen at commit ac6cdef. The outline is fixed
with it: die 217.08 x 144.72 um, core 212.76 x 140.40 um (3:2, 53% of
the frozen RTL's synthesized cells and macros).

The table gives each target of the specification against its latest
measurement, with the run or command that made it (runs are listed in
`runs/index.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period at SS | 941 ps, setup met | WNS +16.0 ps at placement, ideal clocks | r03 |
| Sustained throughput | at least 3.0 hits per cycle | 3.47 hits per cycle (model 3.49) | bench `test=workload` |
| Hit latency, uncontended | at most 18 cycles | 15 awake, 15 from idle | `make latency` |
| Placed cells | about 50,000 (estimate) | 80,353 with taps; 72,786 synthesized | r03 |
| Utilization | 53% at the start | 53.6% floorplan, 57.8% placed | r03 |
| SLVT share | at most 35% of cells | 1.7% at placement | r03 |
| Setup and hold, both modes, SS and FF | met | hold and shift not judged before the tree | open |
| Skew and insertion | 80 ps; 350 ps and 420 ps | tree not built yet | open |
| Idle power | at most 15% of full load | not measured yet | open |
| Static IR drop | at most 3% per rail | not analysed yet | open |
| Bench coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | `signoff --only coverage` |
| Mutants | 85% and 70% caught | 27 of 30 and 20 of 20 | `signoff --only mutants` |

Open items of the sign-off command stand in `signoff/pending` with
their figures.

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

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/hacc.toml --only lock,design,bench,mutants`,
the flow through placement (which stops on an SDC name that matches
nothing, an untimed endpoint or port, an illegal macro or an
unconnected supply), the floorplan and scan check
(`flow/check_floorplan.tcl`) and the early sign-off run on the placed
database.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | every run of the top-level testbench in Verilator |
| `make latency` | the hit-to-bank-write latency run, awake and from idle |
| `make model` | the reference model's tests and its throughput sweep |
| `make synth`, `make floorplan`, `make place` | flow stages, each redone when its inputs' content changes |
| `make check` | floorplan, pin and scan-flop check of the placed database |
| `make early` | `signoff run --early` on the placed database |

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
