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
``eco/cones.py`` pairs them by the function of their inputs. No
register is added.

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

The held-net route (``eco/route_held.py``) was tried three times on the
edited design:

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
