.. ====================================================================
.. r19_eco1_aliases.rst  Release 1.1: count aliases as an ECO
.. ====================================================================

=====================================================
r19: the count aliases of release 1.1 as an ECO
=====================================================

r19 makes the read-and-clear count aliases of release 1.1
(specification, section 8.4) as an ECO on the final database of
release 1.0.1, in the build of run r18's third clone (fresh clone of
9a62381), whose 20 stage fingerprints equal run r18's. The release's
RTL, testbench, constraints and flow scripts are unchanged, and
``make release-fingerprints`` found all 20 stages equal to run r18's
record (``runs/r18_fingerprints.txt``). The ECO stages are those of
``eco/eco1.mk`` (specification, section 15).

1 Patched copy and synthesis
============================

``make eco1-src`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a
copy in ``build/eco1/src``, and the release's synthesis script runs
from there into ``build/eco1/syn``. The patched netlist has the
release's 8,981 registers. Five register names differ, all of equal
registers that synthesis merges, where another copy's name survived
(``u_bank13.bank_rst`` is ``u_bank14.bank_rst``, and the read command
and clear flags of banks 8 and 13 are those of banks 9 and 12).
``eco/cones.py`` pairs them by the function of their inputs; its
first version, which paired names only, stopped on them ("register
u_bank12.read_command of the patched netlist has no single match in
the layout"). No register is added. ``make release-fingerprints``
was also run once on a record with one stage's fingerprint altered,
and failed, naming that stage.

Synthesis maps unchanged logic differently from one run to the next:
4,910 of the 8,981 registers have a next-state cone whose structure,
buffers, drive strengths and like-pin order aside, differs from the
release's. So the changed registers can't be found by comparing
structures. They are named from the RTL change (``ECO1_REGISTERS``: the
170 count registers and the 32-bit read-data register), and the
sign-off's ``equiv`` and ``rtl`` checks prove that no other register
changed.

2 Cone copy and trial rounds
============================

The cones of the 202 registers hold 1,549 cells of the patched netlist
that have no equal in the layout; 1,355 nets of the layout are taken
where the patched cone reads a function that the layout already has.
The first edit connected each new input to the root of the layout's
buffer tree for that function. One root, a decoded address bit, then
drove 131 loads with a 597 ps slew, and setup at SS, estimated after
placement, was -397 ps. Moving each new input to the nearest buffer of
its tree, and giving each database net that feeds two or more new
inputs a buffer of its own beside them (262 buffers), left -34.8 ps at
SS on three old paths (bank ``rmw_valid`` into the wake unit), which
the placement estimate reads worse than the extraction does.

The held-net route (``eco/route_held.py`` at commit ad8cb6f, since
replaced) was tried three times on the edited design:

- Global route in the scratch session, new cells placed anywhere: the
  router started with 24,373 violations and had 20,958 left in its
  second iteration. The scratch session's global router sees no held
  wiring, since that wiring is special there (M2 lost 52% of its
  resources to the layer adjustment and the macros, not to the held
  wires), and 69 clock nets had M1, M2 or via wiring over new cells.
- Rows under the clock nets' M2 wiring and M1 and M2 vias kept free of
  new cells (``eco/clock_keepout.py``, 36,181 keep-outs), and the 964
  held signal nets with pin-level wiring over a new cell routed as
  well: 23,996, 11,364 and 10,121 violations in the first three
  iterations.
- Guides from a global route of the whole design in the edit stage,
  where the held wiring is regular: 9,005, 2,940, 2,778, 1,051, 714,
  522, 358, 285, 146, 94, 65, then 34 in three iterations in a row,
  where the trial was stopped. An incremental global route, as the
  release's ECO uses, crashed in ``updateDirtyRoutes`` on the swept
  nets, so the whole design is routed globally instead.

The route stage therefore stops its first try after 20 iterations and
routes, in a second try from that result, only the signal nets that
the remaining markers name, every other net held.

3 Route of the ECO
==================

``make eco1`` ran the edit and the first route in the build. The edit
stage gave the same fingerprint as the manual trial
(``995c39bf...``), and the route repeated the trial's counts:

- Try 1, the 3,366 changed nets and the 964 freed neighbours, 20
  iterations: 9,005, 2,940, 2,778, 1,051, 714, 522, 358, 285, 221,
  146, 94, 65, 34, 34, 34, then 12 from iteration 17 on (about 35
  minutes, most of it whole-die iterations).
- Try 2, from try 1's result, with only the 11 signal nets that the
  markers named (the first list also held ``VDD``, which the script now
  leaves out): 127, 61, 51, 38, 30, 28, 28, 12, 12, then 9, ending with
  5 markers after 64 iterations (1,180 s). Two are M3 spacing and one
  an M3 short to the ``VDD`` vias, two are shorts between
  ``eco1_tap_net_197``, ``_038000_`` and ``net9409``, all in the dense
  new cells near (50, 57) um.
- Try 3, the same nets with every held signal net within 2 um of a
  marker freed, freed 807 nets and was stopped; with 0.5 um it freed
  181 and went from 2,528 to 593 violations in 13 iterations, and was
  stopped too. A plain detailed route of try 2's result with every net
  regular, which may move the neighbouring wires, stayed at 9 and was
  stopped.

At commit ad8cb6f the stage routed the marker nets in its later tries
and went on with the last result when markers remained.

4 Sign-off of the trial layout
==============================

Try 2's layout was taken through the rest by hand: its database from
DEF with extraction (``eco/eco1_routed.tcl``: 0 antenna nets, 0
unrouted nets), the release's final stage (fill) and GDS writer, and
``signoff run signoff/hacc_eco1.toml -j 8 -D flow=build/eco1/try2``.
The first fill left the new cells and the fill without supply pins,
because a database read from DEF has no connection rules; the edit,
repair and routed-check sessions now call ``global_connect`` with the
release's rules, and the trial's final database was connected the same
way before the GDS.

The sign-off of the trial layout, check by check:

=============  ======  ==========================================================
Check          Result  Lines from the report
=============  ======  ==========================================================
lock, design   pass
bench          pass    17 of 17 items, with ``test=alias``
coverage       pass
mutants        pass    same survivor as release 1.0.1 (queue increment bit 3)
gatesim        pass    24 of 24 items, patched netlist and ECO netlist
equiv, rtl     pass    ECO netlist against the patched netlist and RTL
frozen         pass    ports, pins, pin order, outline, clock trees, placement;
                       the 1,401 swept cells as listed exceptions
placement      pass
grid, ir       pass
clocks         pass    19 of 19 items, port skew and clock slew included
power          pass
slack          fail    setup/func/SS: -0.16117 ns, 57 of 20,703 endpoints;
                       hold and every other mode and corner met
electrical     fail    slew/func/SS: 481 pins over, worst 0.6995 ns (at most
                       0.32)
routing        fail    766 corner-spacing violations (157 on M2, 585 on M3),
                       2 M3 spacing and 3 shorts
drc            fail    M2.S.6: 77, M3.S.6: 253 (corner-to-corner spacing, on
                       66 of 330 windows)
lvs            fail    2 shorts: ``VDD`` to ``eco1_net_1007``, ``_038000_`` to
                       ``eco1_tap_net_197`` to ``net9409``
goals          fail    nets_rerouted 5,709 against the first bound of 5,000
rebuilt        error   no views of release 1.1 are committed
faults         pass    ``alias_clear_zero`` fails the bench
record         error   no recorded figures of ``hacc-eco1`` yet
=============  ======  ==========================================================

The remaining checks: ``faults`` passed (the planted clear to zero in
place of the increment failed the bench), ``antenna`` was not
applicable, and ``record`` stopped on the missing rows of
``hacc-eco1`` in ``runs/signoff.csv``, since this run was not
recorded. The verdict line read::

    SIGNOFF FAIL hacc-eco1 (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, rebuilt, goals, record; not applicable: antenna, levels

The ECO's figures: cells added 1,815, cells removed 1,401, cells moved
0, nets rerouted 5,709 (the check counts the nets of the swept cells as
well), worst hold +4.6 ps over every corner and mode, power 91.11 mW
(91.03 mW in release 1.0.1), wire 635,430 um (597,895 um), with clock
insertion and skew within every limit (clocks).

5 Causes and what follows
=========================

Two causes stand behind every miss.

Setup and slew. The cone copy takes a layout net wherever the patched
cone reads a function that the layout already has, and the edit holds
every such net and its driver, so that repair touches only new cells.
Where that net's driver sits far from the new cells, its wire to them
is long and can't be buffered. The worst path runs through an old
read-mux gate (``_096333_``, AO22x1) that drives 25.5 fF at a 407 ps
slew into the new cone, 240 ps for the one stage. The 262 tap buffers
cover only nets with two or more new inputs. The fix is a new buffer
beside the driver of every held net whose new loads lie far from it,
so that the new part of the wire is a new net that repair can size
and buffer.

Routing. The detailed router keeps its spacing rules against the held
wiring as special wiring, but not the corner-to-corner spacing of M2
and M3, which the sign-off's routing check and the kit's deck judge
(M2.S.6, M3.S.6). In the dense cluster of new cells by the register
unit (the picture, ``doc/images/eco1_area.png``) it also left 5
markers that neither a narrower nor a wider freeing of the held wiring
cleared. Holding every other net as special wiring, as the plan has
it, therefore does not give a clean layout here. The fix to try first
is the release's own ECO route: the changed nets routed on the whole
database with every wire regular, the router free to move neighbours,
and the clock trunks and insertion checked afterwards by the clock
report, with the nets it moves counted against the bound.

Both fixes were made for run r20 (``runs/r20_eco1_route.rst``).
