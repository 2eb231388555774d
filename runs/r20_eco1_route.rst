.. ====================================================================
.. r20_eco1_route.rst  Release 1.1 ECO routed on the whole database
.. ====================================================================

=====================================================
r20: the release 1.1 ECO routed on the whole database
=====================================================

r20 is ``make eco1`` at commit 8a817e2 in the build of run r19, with
the two fixes that run r19's trial sign-off called for (section 5 of
its record): a buffer beside the driver of every held database net
with a new input more than 15 um away, and the changed nets routed on
the whole database, where the router may move neighbouring wires,
instead of with every other net held. Synthesis and cones repeat r19
(fingerprints ``d44f236d...`` and ``75b63ffd...``).

1 Edit
======

The edit stage (``eco/eco1_edit.tcl``) rewired the 202 registers,
copied the 1,549 cone cells and removed the same 1,401 swept cells as
in r19. The taps grew from 262 to 984, so the stage added 2,537 cells,
and 4,088 nets changed. At SS with the placement estimate, setup was
-351.6 ps after placement and -25.9 ps (2 endpoints, old paths) after
the first repair.

2 Route
=======

``eco/eco1_droute.tcl`` routed the changed nets on the whole database
from the guides of the edit stage's global route. The router's
violations by iteration:

    15,456  1,990  1,538  323  133  78  43  35  29  29  9  1  1  0

It ended with 0 markers, 0 antenna nets and 0 unrouted nets, in about
20 minutes with its set-up. Extracted, setup at SS was -141.5 ps (31
endpoints, TNS -1,585.7 ps) and hold at SS +22.3 ps:

==============  ==========  ==========  =======  ========
Layout          Setup WNS   Setup TNS   Failing  Hold WNS
==============  ==========  ==========  =======  ========
r19 trial       -161.2      -2,898.0    57       +24.3
r20 route 1     -141.5      -1,585.7    31       +22.3
==============  ==========  ==========  =======  ========

The worst path reads ``u_regs.access_addr[1]`` through the release's
address decode and two of its buffers (235 ps of slew) into the tap
``eco1_tap_202``, a BUFx6f that drives 122 new read-mux inputs
(73.9 fF), then seven new gates into ``u_regs.read_data[20]``, whose
clock arrives 43 ps before the launching register's. 83 pins were over
a slew or capacitance limit.

3 Repair
========

The first repair session (setup at SS, on the new cells only) crashed
after about 12 minutes in OpenROAD's ``repair_timing``: a buffer
removal move estimated slews through the global router's pin grid and
stopped with a segmentation fault (``GlobalRouter::getPinGridPositions``
under ``UnbufferMove::doMove``). Four more sessions on the route 1
database each stopped in the first repair pass, with setup read at
-141.463 ps as extracted:

- Buffer removal skipped (``-skip_buffer_removal``, kept in the flow):
  segmentation fault in ``GlobalRouter::addDirtyNet``, called by the
  global router's database callback when a threshold-voltage swap
  changed a cell's master.
- The routing layers and the global router's adjustments set only after
  repair: the same fault.
- Every net's guides cleared before repair: the same fault.
- An incremental global route started before repair and ended after
  it, as the release's own ECO does: RSZ-0074, no tree could be built
  from the global routes for the new net ``eco1_tap_net_200``.

The database of route 1 was read from the edit stage's checkpoint,
whose guides came from a global route of the whole design after the
sweep had destroyed nets; the release's ECO, whose repair runs
cleanly, never destroys a net. That is the first place to look. The
repair rounds, the final stage, the views, the own scripts and the
sign-off of release 1.1 were not run on r20.

4 Open
======

- Setup at SS: -141.5 ps on the routed ECO, before repair.
- The sign-off of the r20 layout was not run. Its route is free of
  router markers, antenna violations and opens, which r19's held-net
  route was not; whether the routing and DRC checks pass on it is not
  known.
- The views of release 1.1 are not written, so ``rebuilt`` of
  ``hacc-eco1`` fails.
