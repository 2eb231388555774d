.. ====================================================================
.. r24_release_1_2.rst  Release 1.2: core reset repairs, shift timing
..                      and a new layout
.. ====================================================================

=============================================================
r24: release 1.2, core reset repairs and shift-mode timing
=============================================================

Release 1.2 repairs four faults of release 1.1's RTL at a core reset
and in the register map, and the flow's and hand-off constraints'
timing of shift mode. The RTL and testbench changes are patches
(``patch/``) on release 1.1's copy, and the layout is a new run of the
release flow from that copy. Run r24 is that layout, its sign-off, and
a fresh clone that built the layout stages again.

1 The RTL faults and their repair
=================================

Each fault was reproduced by a testbench run that fails on release
1.1's RTL and passes on release 1.2's (section 5 gives the runs).

=====================================  ==========================================  ==========================================
Fault                                  Cause                                       Repair
=====================================  ==========================================  ==========================================
Core reset at the turn of two scans    An unsynchronized link took only a start    A link that shows a marker beyond the base
holds links 1 to 3 at marker q+2       marker equal to the base and counted at     (or, when it sent the rest of the scan with
for ever (STATUS 0x000000E5)           the base in the hold and close rules. Link  no base, whose last discarded end marker is
                                       0's start marker q was taken before the     beyond the new base) becomes lost: it
                                       reset and lost in it.                       counts as ended and holds the next scan's
                                                                                   start marker (``hacc_slot_ctrl.sv``)
Table write or fill held over a core   Both staging halves were reset by           The staging halves have no reset
reset writes zeros                     ``core_rst`` while the handshake kept the   (``hacc_regs.sv``)
                                       request pending over the reset
hit_ready and m_axis_tvalid still 1    Both are registers reset by the same        Both registers also drop on the next
at the edge that resets the logic      ``core_rst`` as the logic behind them       value of ``core_rst``, so they fall at the
behind them                                                                        edge that raises it (``hacc_resets.sv``,
                                                                                   ``hacc_link_in.sv``, ``hacc_readout.sv``)
STATUS.idle never reads 1              ``datapath_idle`` came from the front       ``datapath_idle`` leaves out the register
                                       busy flags, which include the register      access (``hacc.sv``, ``hacc_wake.sv``)
                                       access that reads STATUS
=====================================  ==========================================  ==========================================

The first form of the link repair also let a lost link join the scan
at the base while no slot had closed. The testbench found that the join
could be taken in the cycle of the first close event or the one after
(the verdict is a cycle old), so that link's hits could meet a closed
slot. The join was dropped, since a lost link has passed its start
marker and will not send it again, and the flow run that had reached
global route with that RTL was stopped and started again. The
testbench's first model of the rule took any discarded end marker; the
specification and the RTL take the last, and the run ``lost_ends``
tells the two apart.

2 Shift-mode timing
===================

``constraints/shift.sdc`` held ``scan_mode`` and ``scan_en`` at 1 by
case analysis. OpenSTA and OpenROAD pass no clock edge through a clock
gate whose test enable is held at 1, and report nothing, so only the
registers that no gate feeds were timed in shift: the flow's shift
sessions freed ``scan_en`` but not ``scan_mode``, the root gate's test
enable. The shift constraints now hold the select pins of the four
clock muxes and leave both pins free, timed against the tester's
2,000 ps budget. Counted with OpenSTA on the synthesized netlist of
run r24 (``find_timing_paths``, one path an endpoint):

================  ====================  ====================
Constraints       Hold endpoints        Setup endpoints
================  ====================  ====================
func              11,828                11,914
shift, release    87                    555
1.1
shift, release    11,863                11,972
1.2
================  ====================  ====================

The flow's hold sessions read the file as it stands (``flow/hold.tcl``
and ``flow/clock_report.tcl`` free no pin any more), and the fixed
delay stages at the access registers are off (``ECO_PORT_HOLD_STAGES``
= 0). The tree stage's shift sessions inserted 21 hold buffers at SS
and 208 at FF, and the ECO rounds' shift sessions one at FF in the first round. The early
sign-off first failed its ``sdc`` check: ``scan_en, scan_mode: no
[[timing.port]] gives input_ns``, since the two pins now carry input
delays; ``signoff/hacc.toml`` gives them the tester's budget in shift.

3 Throughput with slots closing
===============================

The testbench's workload now runs the workload of the specification's
section 12.1 with a marker after every 260 hits on each link, so that
slots close and the readout runs while the hits go on, for both peak
cases in one scan. The boundary case is measured over 15,000 cycles
after 20,000, the time the links take to drift apart, and the one-word
case over the next 15,000 after 3,000 more. ``FIGURE hits_per_cycle``
is the lower case. The cycle model does the same, and agrees within
0.04 hits per cycle (``python3 model/sweep.py --bench 2 8 --seeds 4``).

===============  ====  ==========  ==========
PENDING_ENTRIES  Seed  Boundary    One word
===============  ====  ==========  ==========
2                1     2.683       2.062
2                2     2.684       2.050
2                3     2.646       2.077
2                4     2.676       2.030
8                1     3.200       2.809
8                2     3.201       2.820
8                3     3.186       2.812
8                4     3.196       2.810
===============  ====  ==========  ==========

The target of 3.0 is missed in both cases at two pending entries and in
the one-word case at every setting; it is listed in ``signoff/pending``
and the goal stays. With a 3,000-cycle warm-up, before the links have
drifted apart, the boundary case read 2.78 to 3.10, which is why the
longer settling time is used. The figure that the requirements give for
two pending entries, 2 hits per cycle, is met.

4 Layout run
============

``make final`` from the patched copy, at 8 threads, with the fresh
clone of section 7 building beside it on the same 15 cores. Setup and
hold at SS with 5% derates, in ps; placement and tree figures are on
estimated wires, global route on its own estimate, the rest extracted.

=======================  =========  =========  ==========================================
Stage (end)              Setup WNS  Hold WNS   Notes
=======================  =========  =========  ==========================================
place (19:19)            +13.5      -          repair_timing could not reach the 20 ps
                                               margin
cts (19:42)              +19.2      -66.8      hold sessions then inserted 4,039 buffers
                                               (FF, func), 21 (SS, shift), 208 (FF, shift)
grt (19:51)              +15.1      +15.9      one repair round
route (20:34)            -42.3      -11.9      17 and 1 failing endpoints, 0 router
                                               markers
ECO round 1 (21:20)      -8.1       +24.1      804 cells changed, 691 of them hold
                                               buffers at FF in func; shift at FF +5.2
                                               before repair, 1 cell
ECO round 2 (21:54)      +17.2      +24.6      49 cells changed
final, GDS (21:55)       -          -          371,082 fillers, 460,110 instances
=======================  =========  =========  ==========================================

Synthesis started at 19:06. The route and ECO stages took longer than
in run r23 (43 and 78 minutes against 20 and 30), with the clone's
detailed route on the same cores. The register port's fixed hold
stages are no longer inserted (``register port hold stages 0``), and
the shift sessions of both ECO rounds found at most one endpoint to
repair.

5 Testbench runs
================

The sign-off allows at most 12 bench runs, so a run now takes a list of
tests (``+test=a,b``), each with its own seed, watchdog and end check,
and the testbench's state set back between them. Each test gave the
same log lines grouped as alone. Release 1.2's testbench on release
1.1's RTL and on release 1.2's (``tests/bench.sh`` in the patched
copy):

=================================================================  ==========  ==========
Run                                                                Release     Release
                                                                   1.1 RTL     1.2 RTL
=================================================================  ==========  ==========
workload, merge, slots, banks, ring, drift, reset_port, reset_both  pass        pass
tables, reset_table                                                fail        pass
idle, idle_status                                                  fail        pass
reset_core, reset_turn_late, reset_turn_early, reset_edge          fail        pass
alias, lost_ends                                                   fail        pass
=================================================================  ==========  ==========

In each failing run only the new tests failed. Their first errors on
release 1.1's RTL:

::

    reset_table:       ERROR register 0x0100 after a table command held over a core reset: read 0x00000000, expected 0x7adfccaf
    idle_status:       ERROR STATUS.idle after reset: read 0x00000001, idle expected 1
    reset_turn_late:   ERROR links held in scan q with link 0 lost: STATUS 0x000000e5, hit_ready 0001, words left 0 59 59 59 after 4000 cycles
    reset_turn_early:  ERROR links held in scan q with link 0 silent: STATUS 0x000000e5, hit_ready 0001, words left 0 59 59 59 after 4000 cycles
    reset_edge:        ERROR core reset 0: link word transferred at edge 4 after the reset fell (hit_valid 1111 hit_ready 1011)
    lost_ends:         ERROR STATUS with link 0 unsynchronized and link 2 lost: ready 1 base 1 synced 1010 ended 0000, expected 1 1 1010 0100

The 12 runs took 31.7 to 33.8 s together on a quiet machine and 43.9 s
with the layout runs beside them. Six planted faults
(``patch/faults/``), one for each repair and the count alias of
release 1.1, must each fail the bench in the sign-off's ``faults``
check (section 6).

6 Sign-off
==========

``signoff run signoff/hacc.toml -j 8 --record`` on the layout of
section 4, with the regrouped bench, from 22:43 to 00:03:

::

    SIGNOFF OPEN hacc (not signed off): 28 passed; open: electrical, goals; not applicable: frozen, antenna, levels, record

Both open items stand in ``signoff/pending``: ``goals`` with
``bench_hits_per_cycle`` 2.062 against at least 3 (section 3), and
``electrical`` with ``port_buffers: 1 ports meet logic with no buffer
or pad between: scan_mode`` (section 8). Timing at the sign-off's own
reading: setup +17.2 ps at SS in func, hold +9.6 ps at FF in func and
+9.9 ps at FF in shift, shift setup +749 ps. IR drop 2.57% on VDD and
2.46% on VSS (limit 3%). Coverage 99.8% of lines and 98.5% of
branches; mutants 29 of 30 and 19 of 20 caught, the two survivors in
release 1.2's logic (integration datasheet, section 10). The six planted faults of ``patch/faults/`` each failed the bench (``faults``, 6 of 6), and the record check wrote 17 figures to ``runs/signoff.csv``.

The project's own scripts on the same layout all passed: scan flush of
the 16 chains (9,021 flip-flops), four-state reset (STATUS reads
0x00000003), clock report at SS, TT and FF in both modes (clk_core skew
64.2 ps and insertion 340.6 ps at SS, scan_clk skew 68.9 ps at SS in
shift), SLVT 4.05%, utilization 61.01%, latency 15 cycles awake and 16
from idle on RTL and the final netlist, close delay 40 cycles, idle
power 2.43% of full load at TT.

7 Fresh clone
=============

A fresh clone of 5dd8ad4, whose RTL, patches of the RTL, constraints
and flow are those of the release commit, with ``build/`` linked to an
empty folder and an empty ``HOME``, ran ``make final`` from 20:05 to
23:06 beside the main build (at the lowest priority from about 22:10). All 19
layout stages, synth to gds, gave the main build's fingerprints
(``runs/r24_fingerprints.txt``), and both ECOs ended after two rounds
with the same figures:

::

    ECO round 1: setup WNS -8.1 ps, hold WNS 24.1 ps at SS, extracted
    ECO round 2: setup WNS 17.2 ps, hold WNS 24.6 ps at SS, extracted

Pulled to 9083a9f, which changes only the testbench and the sign-off
configuration, the clone's ``make views`` gave the main build's views
fingerprint (``9b444d24``), so all 20 lines of the record repeat.

8 Not done or not checked
=========================

- The sign-off leaves two items open (``signoff/pending``): the
  throughput goal (section 3) and the buffer on ``scan_mode``. With
  ``scan_mode`` free in shift, the ``electrical`` check finds the port
  driving the four clock muxes and the root gate's test enable with no
  buffer; the flow buffers only inputs that feed flip-flops. A buffer
  there is a change of the routed database, not made in this run.
- The first sign-off run on this layout, stopped once its failures were
  read, also failed ``design`` (``bench/runs: 18 runs (at most 12)``)
  and ``crossings`` (``unlisted/shift: 618 crossings``: the functional
  inputs and resets reach scan_clk registers in shift now). The bench
  was regrouped into 12 runs (section 5) and ``signoff/hacc.toml``
  lists those inputs for shift, as held by the tester; the second run
  of section 6 is the one recorded.
- ``make signoff`` was not run as one target for this release. In the
  main build the flow ran with the three patches that existed then
  (``SRC_PATCHES``); the full list later rebuilt the copy and repeated
  synthesis with the same fingerprint, so no later stage ran again. The
  scan flush and the four-state check were run by their scripts on the
  scan netlist and the synthesized netlist while the ECO ran, and the
  own targets by their scripts with the make settings; ``make views
  clock_report`` and the sign-off ran as written.
- The fresh clone built the layout stages only (section 7).
