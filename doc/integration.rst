.. ====================================================================
.. integration.rst  Datasheet for placing hacc in the readout chip
.. ====================================================================

=============================
hacc: integration datasheet
=============================

1 Design
========

The block ``hacc`` builds the energy-loss histograms of one sensor
quadrant, so the readout chip holds four instances. Each takes four
64-bit hit links from the aggregator on its west edge, streams closed
histogram slots on a 64-bit AXI4-Stream from its east edge, and is
loaded through a request/acknowledge register port on its south edge.
It is implemented flat on ASAP7 for 941 ps (1.0625 GHz) at SS (0.63 V,
100 C), with 4 table and 16 bank SRAM macros inside. The outline is
217.08 x 144.72 um (specification, section 14.1).

The layout figures below are those of run r26, the layout of release
1.3.1.

1.1 Views
---------

``make views`` writes the views below from the final database. Those
marked committed are kept in the repository and compared with each new
build by the sign-off.

=================  ========================================  ==========
View               Files                                     Kept
=================  ========================================  ==========
Layout             ``hacc.gds``                              build only
Abstract           ``hacc.lef``                              committed
Timing models      ``hacc_ss.lib``, ``hacc_tt.lib``,         committed
                   ``hacc_ff.lib``
Netlist with scan  ``hacc.v``                                build only
Parasitics         ``hacc.spef``                             build only
Mode constraints   ``hacc_func.sdc``, ``hacc_shift.sdc``     build only
Pin order          ``hacc_pins.txt``                         committed
Scan chains        ``hacc_scan_chains.txt``                  build only
=================  ========================================  ==========

The kit has one extraction model, so the one SPEF ``hacc.spef`` serves
the SS, TT and FF corners. Each timing model is written in a session
with only its own corner loaded, from the functional constraints
without a driving cell, because the chip's own drivers stand at the
ports. The mode constraints are the functional and shift constraints
as the timer holds them after the clock tree, with the reference
register of each port budget named, so they need no project script to
be read; the lines that the timer keeps without an order are written in
the order of the objects they name, so that the files repeat (section
12). The netlist leaves out fillers and taps.

2 Pins and budgets
==================

2.1 Pins by side
----------------

The pins lie on the outline as listed below, in order from the south
end of the west and east sides and from the west end of the south
side. Positions are pin centres from run r24, the same as in every
release since 1.0.1. The north edge has no
pin. ``hacc_pins.txt`` gives the side, order, layer and location of
every pin.

.. list-table::
   :header-rows: 1
   :widths: 8 8 60 24

   * - Side
     - Layer
     - Pins in order
     - Span (um)
   * - West
     - M4
     - Links 3, 2, 1 and 0, each as ``hit_data`` bits 64i to 64i+63,
       ``hit_valid[i]`` and ``hit_ready[i]``
     - y 45.324 to 99.372
   * - East
     - M4
     - ``m_axis_tdata[0]`` to ``[63]``, ``m_axis_tuser``,
       ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - y 58.572 to 86.172
   * - South
     - M5
     - ``reg_addr``, ``reg_wdata``, ``reg_we``, ``reg_req``,
       ``reg_ack``, ``reg_rdata``, ``rst_reg_n``, ``rst_core_n``,
       ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``, each bus
       from bit 0
     - x 49.836 to 91.116
   * - South
     - M5
     - ``clk_reg``, ``clk_core``, ``scan_clk``
     - x 107.532 to 109.548

2.2 Port budgets
----------------

Each port budget is the delay that the chip may use outside the block.
It counts from the mean clock arrival at the block's registers of the
port's clock (section 2.3), not from the clock pin. The table gives the
input and output delays of the mode constraints as maximum and minimum
in ps, with the driver and load that the constraints set at each pin.

.. list-table::
   :header-rows: 1
   :widths: 34 8 11 11 11 25

   * - Ports
     - Mode
     - Clock
     - Input
     - Output
     - Driver or load
   * - ``hit_valid``, ``hit_data``
     - func
     - clk_core
     - 425 / 0
     - \-
     - BUFx2_ASAP7_75t_R
   * - ``hit_ready``
     - func
     - clk_core
     - \-
     - 375 / 0
     - 3 fF
   * - ``m_axis_tready``
     - func
     - clk_core
     - 420 / 0
     - \-
     - BUFx2_ASAP7_75t_R
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``,
       ``m_axis_tuser``
     - func
     - clk_core
     - \-
     - 470 / 0
     - 10 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - func
     - clk_reg
     - 8000 / 0
     - \-
     - BUFx2_ASAP7_75t_R
   * - ``reg_ack``, ``reg_rdata``
     - func
     - clk_reg
     - \-
     - 8000 / 0
     - 3 fF
   * - ``scan_in``, ``scan_clk``
     - func
     - clk_core
     - 300 / 0
     - \-
     - BUFx2_ASAP7_75t_R
   * - ``scan_out``
     - func
     - clk_core
     - \-
     - 300 / 0
     - 3 fF
   * - ``scan_in``, ``scan_en``, ``scan_mode``
     - shift
     - scan_clk
     - 2000 / 0
     - \-
     - BUFx2_ASAP7_75t_R
   * - ``scan_out``
     - shift
     - scan_clk
     - \-
     - 2000 / 0
     - 3 fF

The clock uncertainty is 3% of the period for setup and 8 ps for hold.
The register port's inputs also reach clk_core through the request
synchronizer, and those paths are bounded to 8,941 ps from the
controller's launch, which the 8,000 ps budget keeps. The scan pins
carry a budget in function only so that they stay timed while the
chains are idle. In shift the tester holds the functional inputs, and
their paths are bounded to 3,000 ps. The reset pins have no budget
(section 4).

The shift constraints (``hacc_shift.sdc``) put the block in scan shift
by holding the select pins of the four clock muxes (A2 at 1 and B2 at
0 of each ``u_clocks.u_*_mux.u_ao``) rather than ``scan_mode`` and
``scan_en``. Both pins stay free and are timed against the budget
above, on the scan flip-flops' SE pins and on the clock gates' test
enables. Read them as written. A clock gate whose test enable is held
at 1 by case analysis passes no clock edge in OpenSTA or OpenROAD, and
its registers then drop out of the shift timing without a warning.

2.3 Clock insertion
-------------------

The budgets assume the insertion delays below, from the clock pin to
the block's registers and SRAM clock pins. The earliest and latest
arrivals come from the clock report of run r26 (late arrivals with the
5% derate). Each port budget counts from the register whose arrival is
nearest the mean of its clock, which the mode constraints of the views
name with ``-reference_pin``. Both include the BUFx2_ASAP7_75t_R driver
that the constraints set at the clock pin, which the timing models
leave out.

========  =====  ===============  ===============  ===============
Clock     Mode   SS: range ps     TT: range ps     FF: range ps
========  =====  ===============  ===============  ===============
clk_core  func   287 to 339       221 to 258       175 to 219
clk_div2  func   329 to 363       252 to 281       212 to 238
clk_div4  func   291 to 296       218 to 223       179 to 183
clk_reg   func   302 to 303       227 to 228       185 to 186
scan_clk  shift  304 to 375       227 to 289       185 to 244
========  =====  ===============  ===============  ===============

clk_div2 and clk_div4 have no pin. They are made inside from clk_core
and share its rising edge. The timing models carry these delays in their arcs, so a
chip tree that is balanced with the models needs no further offset.
The sign-off holds every register on a port path to within 5% of the
period of the mean (47 ps on clk_core), and its clocks check passed on
the layout of run r25.

3 Clocks
========

The block has three clock pins.

============  ====================  ==========================================
Pin           Frequency             Use
============  ====================  ==========================================
``clk_core``  1.0625 GHz (941 ps)   core, with clk_div2 and clk_div4 made
                                    inside, wake unit, reset synchronizers
``clk_reg``   50 MHz (20 ns)        register port, asynchronous to clk_core
``scan_clk``  200 MHz (5 ns)        every register in scan shift
============  ====================  ==========================================

clk_core is taken as free-running. The wake unit, the reset
synchronizers and the register handshake run on it, so it must run
whenever a hit, a register request or a reset may arrive. The block
stops its own core tree when it is idle: it drops ``hit_ready`` for one
cycle, closes its root clock gate, and opens it again on the first
clk_core edge after any ``hit_valid`` or ``reg_req``. A hit offered to
a stopped block is taken two cycles after it is first offered. The
divided clocks come from clock gates behind the root gate, so they stay
in phase with clk_core across every stop and every reset.

clk_reg must run during a register transfer and while ``rst_reg_n`` is
low. scan_clk is used only with ``scan_mode`` at 1. ``scan_mode``
selects every clock through a plain AND-OR multiplexer, so to avoid a
clock glitch it must change only while clk_core, clk_reg and scan_clk
are low.

4 Resets
========

Both reset pins are active low and asynchronous to every clock. Each is
sampled by two-stage synchronizers, and the registers then reset
synchronously, so the sampling clocks must run while a reset is low.
The minimum low times are those of the specification (section 10).

==============  ============================  =====================  ================================
Pin             Sampled on                    Minimum low            Resets
==============  ============================  =====================  ================================
``rst_core_n``  clk_core                      2 clk_core (1.88 ns)   core, divided clocks, settings,
                                                                     ring, links apart from their
                                                                     scan counts, drift
``rst_reg_n``   clk_core and clk_reg          2 clk_reg (40 ns)      register port and its handshake
==============  ============================  =====================  ================================

Inside the block the path from each reset pin to its synchronizers is
bounded to 941 ps, with no hold check. After ``rst_core_n`` rises the core stays in reset
for 8 clk_core cycles and then clears every bank word in 128 clk_div2
cycles. ``hit_ready``, ``m_axis_tvalid`` and ``STATUS.ready`` stay low
from the first reset cycle until the clear pass has ended. A register
request that the core sees while it is in reset waits and is served
after the clear pass. One raised after the reset has ended is served at
once, while ``STATUS.ready`` still reads 0. ``rst_reg_n`` alone ends a
transfer without an acknowledge. Both pins seen low at once, as at
power-up, also clear the links' scan counts (section 5). The
specification (section 10) gives the overlap that this takes, and the
distance that a reset of one pin alone must keep from the other.

5 Link words
============

Each link word is 64 bits, and bit 63 tells a hit (0) from a marker (1).
The aggregator must send the marker word below (specification, section
2).

=======  =======  ================================================
Bits     Field    Meaning
=======  =======  ================================================
63       kind     1 for a marker
62:55    tag      tag of the slot whose pixels have ended
54       end      end of scan, the link sends no more hits
53       start    start of scan, sets the link's position
52:0     -        reserved, sent as zero
=======  =======  ================================================

The aggregator keeps to these rules on each link:

- A scan is a start marker, then hits and markers in tag order, and
  last a marker with ``end`` set. A marker may carry ``start`` and
  ``end`` together for an empty scan.
- All four links start with the same tag. A start marker with tag
  ``p`` stands for the marker of ``p``, and the hits after it carry
  ``p+1``.
- After its marker for ``p`` a link sends only hits tagged ``p+1`` until
  its marker for ``p+1``. Tags are 8 bits and wrap.

Words sent before a link's first start marker are discarded and
counted in ``DROP_WORD``. The start marker of the next scan is held
until all four links have ended and every slot of the scan has closed.

The block counts the start markers that each link transfers, and a
core reset alone keeps these counts, so it knows which scan each link
is in whatever the tags (specification, section 6.2). After a core
reset the aggregator goes on with the interrupted scan. The block
counts from the next scan of the link furthest behind. A link that had
already sent that scan's start marker before the reset, even one that
the block was still holding, sits out until its next start marker.
After both resets at once, as at power-up, the block takes each link's
first start marker as the start of one scan, so the aggregator must
then start all four links with the same scan.

6 Scan
======

With ``scan_mode`` and ``scan_en`` at 1 every register runs on scan_clk,
the dividers are bypassed, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]`` on the rising edge of scan_clk. In function both pins
must be 0. The scan flip-flop has only an inverted output, so every
stage inverts and a chain of odd length delivers its data inverted.
The chains below are those of the scan chain report in the build of
run r26.

========================================  ===========================  ======  =========
Chains                                    Clock in function            Length  Output
========================================  ===========================  ======  =========
0, 1, 2, 3, 6, 8, 10, 12                  clk_core, gated              706     true
14                                        clk_core, gated              707     inverted
4                                         clk_core, free-running       52      true
5                                         clk_reg                      37      inverted
7                                         clk_div4                     213     inverted
9, 11, 13, 15                             clk_div2                     586     true
========================================  ===========================  ======  =========

The 16 chains hold 9,001 flip-flops, so a load takes 707 scan_clk
cycles (3.54 us at 200 MHz). Shift is timed at 5 ns with the tester's
2,000 ps budgets of section 2.2. Capture, with ``scan_en`` at 0 and
``scan_mode`` at 1, is not a timed mode of the sign-off.

7 Power
=======

The block has one supply domain, with the nets ``VDD`` and ``VSS``. Its supply pins are the
M9 straps of its grid, and the chip's supply joins it there. The grid
is built as follows.

=======  ==========  ===========  ==========  ==================================
Layer    Direction   Width (um)   Pitch (um)  Use
=======  ==========  ===========  ==========  ==================================
M1, M2   horizontal  0.018        0.54        rails along the rows
M5       vertical    0.12         5.4         straps, and over each macro
M6       horizontal  0.288        5.4         straps
M7       vertical    0.544        21.6        risers from M6 to M8
M8       horizontal  1.6          21.6        mesh
M9       vertical    1.6          21.6        mesh and supply pins
=======  ==========  ===========  ==========  ==================================

Above M7 the block uses M8 and M9 for its grid only. Signals route on
M2 to M7. In the abstract of run r26 each net has ten M9 straps, 1.6 um
wide, from y = 2.151 to 142.569 um, with their west edges at x = 5.36 +
21.6k um for ``VSS`` and x = 8.96 + 21.6k um for ``VDD`` (k = 0 to 9).

The specification allows a static drop of 3% on each rail inside the
block, counted from its M9 straps with ideal supplies there. The drop
in the chip's grid and bumps up to those straps is not part of this
share. The sign-off of run r24 measured the following at the bench
workload's 104.1 mW at TT.

======  ========  ==========  ====================================
Rail    Drop      Limit       Worst place
======  ========  ==========  ====================================
VDD     2.57%     3%          bank 15, north-east (210.7, 125.9)
VSS     2.46%     3%          bank 15, north-east (210.7, 125.5)
======  ========  ==========  ====================================

The power and both drops are estimates, because most of that power is
the SRAM macros', taken from their typical-only views and the
specification's macro figures.

8 Keep-outs
===========

The abstract obstructs every layer from M1 to M9 over the whole width
of the block, from its south edge to y = 142.583 um, so the chip routes
nothing across the block and reaches it only at its pins and M9 straps.
The 2.137 um strip above that along the north edge holds no pin and is
left open in the abstract of run r26. No cell of the block lies within
2.16 um of its outline (the core margin). The signal pins reach
0.096 um into the outline, so the chip must leave room to reach them
from outside on M4 along the west and east spans and on M5 along the
south spans of section 2.1.

The views describe the block in R0, and the abstract states no
SYMMETRY, so a placer will not flip it by itself. The pins and straps
follow the layers' preferred directions, so the block must never be
turned by 90 degrees.

9 Changes for the chip team
===========================

9.1 Releases 1.3 and 1.3.1
--------------------------

Release 1.3.1 keeps release 1.3's function, ports, pins, pin order,
outline, port budgets, power grid and constraints. Its layout is
release 1.3's up to the route with a new ECO, and its timing models in
``views/`` are new. Nothing changes at the ports.

Release 1.3 is a new layout of release 1.2's function with a new rule
for the links after a core reset and a port buffer on ``scan_mode``.
The ports, pins, pin order, outline, port budgets, power grid and
constraints are those of release 1.2. The changes seen at the ports
are these:

- After a core reset alone, each link takes part from the next scan
  whose start marker it sends, whatever the tags of the interrupted
  scan and the next one, and however long the scan. A link that had
  already sent that scan's start marker, also one that the block was
  still holding, sits out until its next start marker (section 5).
- Both reset pins seen low at once, as at power-up, clear the links'
  scan counts, so after such a reset the aggregator must start all
  four links with the same scan. The specification (section 10) says
  what "at once" takes at the pins.
- ``hit_ready`` of a link also stays low from the cycle after the link
  has sent the start markers of two scans beyond the block's, which
  only a core reset can leave, until the block's scan advances.
- ``scan_mode`` drives one buffer beside its pin, as every other
  input does.

Timing figures that changed for the chip team (SS unless named):

=========================  =================  =================  =================
Figure                     Release 1.2 (r24)  Release 1.3 (r25)  Release 1.3.1
                                                                 (r26)
=========================  =================  =================  =================
clk_core insertion         340.6 ps           350.4 ps (limit    338.7 ps
                                              350, missed)
clk_div2 insertion         356.2 ps           362.6 ps           362.8 ps
scan_clk skew in shift     68.9 ps            70.8 ps (limit     70.9 ps
                                              80)
Internal setup, worst      +17.2 ps           +2.5 ps            +17.0 ps
Hold, worst (FF)           +9.6 ps            -9.5 ps (one       +9.7 ps
                                              path)
=========================  =================  =================  =================

The I/O budgets assume at most 350 ps of clk_core insertion, so a
chip-level run must take its clock arrivals from the release 1.3.1
Liberty views in ``views/``. In release 1.3 one scan path inside the
block missed hold at FF and TT, so scan shift at the fast corner was
not assured there; release 1.3.1 meets hold at every corner in both
modes.

9.2 Release 1.2
---------------

Release 1.2 is a new layout of release 1.1's function with four
repairs of its behaviour at a core reset and of the register map, and
with shift constraints that time every register. The ports, pins, pin
order, outline, port budgets and power grid are those of release 1.1.
The changes seen at the ports are these:

- A core reset that falls after some links have sent the next scan's
  start marker and before the others have no longer holds the other
  links for ever. The link that has passed its start marker sits out
  the rest of that scan and takes part again from the next one
  (specification, section 6.2). ``STATUS`` counts such a link among
  the links ended.
- A table write or fill whose request meets a core reset writes the
  staging word loaded before the reset. ``TBL_LO`` and ``TBL_HI`` are
  no longer reset, and are unknown after power-up until written.
- ``hit_ready`` and ``m_axis_tvalid`` fall at the edge that raises the
  core reset, one clk_core cycle earlier than before, so no word or
  beat is transferred at an edge that resets the logic behind them.
- ``STATUS.idle`` reads 1 when the data path is idle; in release 1.1 it
  read 0 in every read.

The shift constraints (``hacc_shift.sdc``) now hold the clock mux
selects and time ``scan_en`` and ``scan_mode`` (section 2.2). The
release 1.1 file held both pins at 1, which in OpenSTA leaves every
register behind a clock gate untimed in shift, so a chip-level run
must take the new file. Timing figures that changed for the chip team
(SS unless named):

===============================  ==================  ==================
Figure                           Release 1.1 (r22)   Release 1.2 (r24)
===============================  ==================  ==================
clk_core insertion               337.0 ps            340.6 ps
clk_div2 insertion               357.5 ps            356.2 ps
scan_clk skew in shift           75.5 ps             68.9 ps (limit 80)
Internal setup, worst            +10.9 ps            +17.2 ps
Hold, worst (FF)                 +5.7 ps             +9.6 ps
===============================  ==================  ==================

The chip's own timing should be taken from the release 1.2 Liberty
views in ``views/``, whose clock-to-output and setup values follow the
new clock arrivals.

9.3 Release 1.1
---------------

Release 1.1 adds read-and-clear aliases of the five counts at 0x0018 to
0x001C (specification, section 8.4). A read there returns what a read
of the count returns and clears the count without losing an event, so
software that polls the counts no longer loses the increments between
a read and the old write-clear. The old addresses behave as in release
1.0.1. Nothing else changes for the chip team: the ports, pins, pin
order, outline, port budgets, scan chains and the power grid are those
of release 1.0.1, and its LEF and pin order equal release 1.0.1's byte
for byte. Its Liberty views (SS, TT, FF) are in ``views/eco1/``. The
netlist, SPEF, SDC and GDS are written by ``make eco1-views`` at commit
db091a8 into ``build/eco1/flow/views``. The sign-off of release 1.1 gives SIGNOFF
PASS on the layout of run r22, and every own target of the
specification is met on it. Timing figures that changed for the chip
team (run r22, SS unless named):

===============================  ==================  ==================
Figure                           Release 1.0.1       Release 1.1
===============================  ==================  ==================
clk_core insertion               336.4 ps            337.0 ps
clk_div2 insertion               360.8 ps            357.5 ps
scan_clk skew in shift           79.1 ps             75.5 ps (limit 80)
Port skew, worst (func)          27.7 ps             29.1 ps (limit 47.1)
Port skew, scan_clk in shift     38.1 ps             37.2 ps (limit 250)
Internal setup, worst            +13.8 ps            +10.9 ps
Hold, worst (FF)                 +6.8 ps             +5.7 ps
===============================  ==================  ==================

The port budgets and the ports' drive and load are those of release
1.0.1; the chip's own timing should be taken from the release 1.1
Liberty views, whose clock-to-output and setup values follow the new
clock arrivals.

Two rules of the register port need the controller's care:

- An alias read that a register reset (``rst_reg_n`` alone) cuts after
  the core has performed it loses its value, since the count is already
  cleared. The repeated read returns only the events since then. This
  loss is specified and not designed out, because keeping the value
  would need a new register.
- The controller drops ``reg_req`` at a register reset and ignores
  ``reg_ack`` until the reset has ended, and after a register reset
  that may have cut a table fill it waits 256 clk_core cycles before
  its next request (specification, section 8.1). These hold for
  release 1.0.1 as well.

Release 1.1 was made as an ECO on the routed database of release 1.0.1.
That layout carries no spare cells, so a later change can't be made in
metal alone: it needs new cells, as this one did (2,569 cells added,
1,401 removed, none moved, 6,482 nets rerouted, and 15 release cells
swapped to their SLVT twins in place).

10 Known weaknesses
===================

Release 1.3.1 is not signed off: the sign-off of run r26 leaves the
throughput goal open and fails ``record`` on two figures recorded for
release 1.2's layout, and passes every other check (section 11.1).
The limits below are known.

- The sustained throughput misses the specification's target of at
  least 3.0 hits per cycle with the workload of its section 12.1 and
  slots closing every 260 hits a link while the readout runs. At two
  pending entries the block sustains at least 2.0 hits per cycle with
  the peak in one bank word and at least 2.6 with the peak on a
  four-channel boundary (testbench, seeds 1 to 64: 2.010 to 2.097 and
  2.629 to 2.693, run r26). Links drift a slot apart, so the peak bank
  alternates between two words, which two pending entries take at half
  rate. No setting of PENDING_ENTRIES reaches 3.0 in the one-word case:
  eight entries sustain at least 2.75 in one word and at least 3.15 on
  a boundary (seeds 1 to 64: 2.794 to 2.844 and 3.176 to 3.303, run
  r26). The requirements' figure for two pending entries, 2 hits per
  cycle, is met.
- The clock tree stage adds clk_core's crossing delay stages by the
  arrival at their input, so it can leave registers beyond the 350 ps
  insertion limit; the ECO resizes those stages (run r26: 17 stages,
  latest register 338.7 ps at SS). A new tree needs that resize again.
- The SRAM macros have typical-only timing views, carried at SS and FF
  with a 10% derate, so every path through them is an estimate. Neither
  SRAM model has a layout, so the GDS holds the 20 macros as empty cells
  and the sign-off's DRC and LVS take them as black boxes (run r26).
- The sign-off's DRC ran the kit's deck on 66 of the die's 330
  windows. The kit has no LVS deck, so LVS traced the metal to the
  cells' pins and extracted no device (run r26).
- The final database holds 88,604 cells including taps, against the
  plan's estimate of about 50,000 (run r26).
- ``STATUS.idle`` is checked by the testbench only with a word held in
  a link register; the lanes' and drift tracker's busy times are a few
  cycles, too short to see across a register read.
- The ``hit_ready`` hold of a link two scans beyond the block's number
  is reached by one test (``scan_ahead``) through one core reset with a
  late link only. With two empty scans in a row on one link, that hold
  keeps the link's ``hit_ready`` low for one cycle at the take of the
  first, since it compares with the block's number before the take.
- The testbench's model takes a start marker that the rules will discard off the count
  at the port, the RTL when it leaves the link register; they differ
  only when a core reset catches such a marker in the register, which
  no test does.
- Setup at SS reads worse after routing than on the global route for
  the paths that were repaired there (+14.2 ps after the global
  route's repair, -24.4 ps routed and extracted in run r25, whose
  route run r26 keeps). The flow's ECO rounds close that gap (+17.0 ps
  after run r26's second round).
- The placement stage still calls OpenROAD's ``optimize_mirroring``,
  whose order among nets of equal length follows their addresses (run
  r17, section 4). Its result repeated in every build so far, and the
  stage's last legalization resets the orientations it sets, but a
  build whose ``place`` fingerprint differs would point there first.
- The views stage puts in a fixed order only the SDC commands that
  ``write_sdc`` takes from sets without an order in the OpenSTA source
  that was read (section 12). A later OpenROAD that writes another such
  set would show as a views fingerprint that does not repeat.
- The SS Liberty view of run r25 did not repeat between sessions
  (``reg_req``'s groups in the opposite order in the fresh clone). The
  views stage sorts each pin's timing groups since run r26, whose
  views a fresh clone repeated.
- Repeatability was shown on one machine with its installed builds of
  OpenROAD, Yosys and KLayout. The fingerprints tell at which stage
  another machine or tool build departs from run r26.
- Two make runs in one build folder at once can race on the stage keys
  (run r23). Run one at a time in a folder.
- ``make power-ratio`` builds its Verilator simulation in an object
  folder that it does not empty first. After an interrupted build the
  next one reused a partial folder and failed to link (run r26);
  removing ``build/power/sim_6_final`` let it build.

11 Releases
===========

Each release from 1.0.1 on builds its layout from its commit by ``make
signoff``, from a clean checkout with an empty build folder; at 643fed4
that run ends with the views fingerprint failure of section 11.4. The
run records give each step's cause and figures.

===========  =========  =============  ==========================================
Release      Commit     Layout run     Sign-off
===========  =========  =============  ==========================================
1.3.1        a0ea187    r26            run r26: SIGNOFF FAIL, ``record``
(current)                              against release 1.2's figures; the
                                       throughput goal listed; every other
                                       check passed; not signed off
1.3          efb4dcd    r25            run r25: SIGNOFF FAIL, hold on one
                                       scan path; the throughput goal
                                       listed; clk_core insertion 350.4
                                       ps; not signed off
1.2          3b7f6a3    r24            run r24: SIGNOFF OPEN, the throughput
                                       goal and the ``scan_mode`` port buffer
                                       listed; not signed off
1.1.1        db091a8    r22, rebuilt   run r23, fresh clone: SIGNOFF PASS of
                        by r23         ``hacc`` (28 passed) and ``hacc-eco1``
                                       (30 passed), ``make signoff`` exit 0
1.1          643fed4    r22            run r22: SIGNOFF PASS of ``hacc-eco1``,
                                       31 passed
1.0.1        9a62381    r18            run r18: SIGNOFF PASS of ``hacc``,
                                       ``--release``, 30 passed
1.0          34e2d10    r16            run r16; its layout can't be rebuilt
                                       from its commit (run r17)
===========  =========  =============  ==========================================

11.1 Releases 1.3 and 1.3.1
---------------------------

Release 1.3.1 is release 1.3 with three mends in the flow and two
testbench checks. Its layout keeps run r25's stages up to the route
and is a new ECO and final stage (run r26). What changed:

- Flow: each ECO round ends with a hold check at FF in func, at SS in
  shift and at FF in shift on its own route's extraction
  (``flow/eco_check.tcl``), and another round runs on any miss; run
  r26 took two. The ECO resizes to BUFx4f_ASAP7_75t_L every clk_core
  crossing delay stage that drives a register later than 340 ps at SS.
  The views stage sorts each pin's timing groups in the timing models,
  so that they repeat between sessions.
- Testbench (``patch/tb_1_3_1.patch``): ``scan_ahead`` holds a link
  two scans ahead of the block after a core reset, and ``idle_status``
  reads STATUS while an ended link holds the next scan's start marker.
- Sign-off: ``signoff run signoff/hacc.toml`` on the layout of run r26
  gives SIGNOFF FAIL: ``record`` fails on two figures that
  ``runs/signoff.csv`` still held from release 1.2's layout (wire
  length and excepted endpoints, moved by release 1.3's new route),
  and the throughput goal stays open; every other check passes. Hold
  is met at every corner in both modes, all 30 mutants of the full
  draw are caught, and ``make clock_report`` meets every target. The
  two figures were recorded anew from this layout. ``make signoff`` from a fresh clone of a0ea187 built
  all 20 stages with run r26's fingerprints and passed every own
  script; its sign-off had not ended when this was written (run record
  r26, section 3.3).

Release 1.3, at commit efb4dcd, is a new layout of release 1.2's
function with the changes of section 9.1, built by ``make signoff``
from release 1.0.1's RTL and testbench with the patches of releases
1.1 (``eco/``), 1.2 (``patch/rtl.patch``, ``patch/tb.patch``) and 1.3
(``patch/rtl_1_3.patch``, ``patch/tb_1_3.patch``) applied to a copy.
What changed:

- RTL: each link counts the start markers that it transfers, less
  those the link rules discard, and a core reset alone keeps the
  counts. The slot control numbers its scans and makes lost, after a
  core reset, every link that had already sent the next scan's start
  marker. The tag rule of release 1.2 is gone (run r25, section 1 of
  its record).
- Testbench: the reference model counts scans the same way, and the
  reset run gains ``reset_next_scan`` and ``long_scan``, both failing
  on release 1.2's RTL. Eight planted faults in ``patch/faults/`` must
  each fail the bench.
- Flow: placement buffers ``scan_mode``, which case analysis had kept
  from ``buffer_ports``.
- Sign-off: ``signoff run signoff/hacc.toml`` on the layout of run r25
  gives SIGNOFF FAIL: hold fails on one scan path at FF and TT, the
  throughput goal stays open, and ``electrical`` passes. The release
  is not signed off, and ``make clock_report`` finds clk_core's
  insertion 0.4 ps over its limit (section 10).

11.2 Release 1.2
----------------

Release 1.2, at commit 3b7f6a3, is a new layout of release 1.1's
function with the repairs of section 9.2, built by ``make signoff``
from release 1.0.1's RTL and testbench with the patches of release 1.1
(``eco/rtl.patch``, ``eco/tb.patch``) and release 1.2 (``patch/``)
applied to a copy. What changed:

- RTL: a link that has passed the start marker of the scan in progress
  becomes lost and counts as ended; the table staging word has no
  reset; ``hit_ready`` and ``m_axis_tvalid`` fall at the edge that
  raises the core reset; ``STATUS.idle`` leaves out the register access
  (run r24, section 1 of its record).
- Testbench: six runs for these repairs, each failing on release 1.1's
  RTL, and a workload run that measures both peak cases of the
  specification's section 12.1 with slots closing while the readout
  runs. Six planted faults in ``patch/faults/`` must each fail the
  bench.
- Constraints and flow: the shift constraints hold the clock mux
  selects, so the flow's shift hold sessions and a chip-level timer
  reach every register (section 2.2); the access registers' fixed
  delay stages are gone; synthesis reads the patched copy.
- Sign-off: ``signoff run signoff/hacc.toml --record`` on the layout
  of run r24 gives SIGNOFF OPEN (28 passed; open: electrical, goals; not applicable: frozen, antenna, levels, record). The release is not
  signed off.
- The release 1.1 ECO scripts are no longer built; they run at commit
  db091a8 (section 11.3).

11.3 Release 1.1.1
------------------

Release 1.1.1 is a maintenance release of release 1.1, at commit
db091a8: its RTL, testbench, constraints, limits and layout are release
1.1's, and its views' LEF, Liberty and pin order are byte-equal to
those in ``views/`` and ``views/eco1/``. What changed:

- The views stage writes the mode SDCs in a fixed order (section 12).
  At release 1.1's commits ``make release-fingerprints``, and with it
  ``make signoff``, failed on the order of two pairs of macro derates
  that varied from one OpenROAD session to the next (run r22).
- ``make release-fingerprints`` holds the release 1.0.1 build to run
  r18's fingerprints at its 19 layout stages and to run r23's at the
  views (``runs/r23_fingerprints.txt``); ``make eco1-fingerprints``
  holds the ECO build to run r22's at its 30 stages and to run r23's at
  the views (``runs/r23_eco1_fingerprints.txt``). Run r23's release
  views fingerprint is run r18's, since the fixed order is the one that
  r18's session wrote; the ECO's is that of run r22's main build.
- One ``make signoff`` in a fresh clone of db091a8, with an empty build
  folder and an empty ``HOME``, built and signed off both releases and
  exited 0 (run r23).

11.4 Release 1.1
----------------

Release 1.1 adds read-and-clear aliases of the five counts at 0x0018 to
0x001C (specification, sections 8.4 and 15; section 9 here). A read
there returns what a read of the count returns in that cycle, and the
count keeps only that cycle's increment, so no event is lost between a
read and a clear. A write there is ignored, and the old addresses
behave as in release 1.0.1. A register reset that cuts an alias read
after the core has performed it loses that read's value (design
review, E1); the specification states this loss.

The change is a late one on the frozen layout, so it is made as an ECO
on the final database of release 1.0.1, and the release's RTL,
testbench, constraints and flow scripts are unchanged. The RTL and test
changes are patches in ``eco/`` that make applies to a copy in
``build/eco1/src``, synthesized by the release's own script into
``build/eco1/syn``. The ECO (``eco/eco1.mk``, specification section 15)
copies the fan-in cones of the 202 changed registers into the release
database and removes the 1,401 gates that then drive nothing. It
places the new cells with every start cell locked and routes the
changed nets on the whole database, held nets that gain loads along
the corridor of their release wiring. Repair rounds on the extracted
layout work on the new cells; at the end, 15 held cells on release
paths that the change slowed take their SLVT twins of the same
footprint. A clock stage then routes again the signal nets whose
coupling to the clock nets of the latest scan_clk sinks grew against
the release, with keep-out wires beside those clock wires for that
route. The ECO has its own sign-off configuration,
``signoff/hacc_eco1.toml`` (``hacc-eco1``), with the locked limits, a
``[frozen]`` table on the release database and bounds on the ECO's
size.

Release 1.1 is the layout of run r22, built by ``make eco1`` at commit
643fed4 (run record r22); the commits that add its views and records
keep the same scripts and settings. On that layout:

- ``signoff run signoff/hacc_eco1.toml -j 8`` gave SIGNOFF PASS (31
  passed): setup at SS +10.9 ps, hold +5.7 ps at FF, no slew or
  capacitance over its limit, routing, DRC and LVS clean, ports, pins,
  pin order, outline, clock trees and placement unchanged from release
  1.0.1, 2,569 cells added, 1,401 removed, none moved, 6,482 nets
  rerouted.
- Every own script passed: the clock report (scan_clk skew at SS in
  shift 75.5 ps, clk_core insertion at SS 337.0 ps), scan flush of 16
  chains, four-state reset, SLVT share 4.41%, utilization 61.39%,
  latency 15 cycles awake and 16 from idle, close delay 40 cycles, idle
  power ratio 2.51%.
- Run r21, the same ECO without the clock stage, missed the scan_clk
  skew by 0.3 ps (80.3 ps): the ECO's wires beside the clock trees'
  wiring added coupling. The clock stage rerouted 107 nets with 234
  keep-outs and took 28.3 fF off the 32 clock nets of the 33 latest
  sinks.
- In clone A of run r22, a fresh clone taken to 3dd13f2 by ``git pull``
  after building the ECO, ``signoff run signoff/hacc_eco1.toml -j 8``
  gave SIGNOFF PASS (31 passed, the record check included) with the
  same figures, and its own scripts passed on the same layout.
- At 643fed4 ``make signoff`` ends with a failure after both sign-off
  runs, on the views fingerprint of release 1.0.1 (section 12); release
  1.1.1 mends that.

.. figure:: images/eco1_area.png
   :width: 600px

   New cells of the ECO highlighted on the r21 layout (drawn by ``make
   eco1-picture``, reduced to 600 pixels): the copied cones sit beside
   the register unit in the south-west, between the table and bank
   macros; the scattered cells are the buffers beside the drivers of
   database nets that the cones read. The clock stage of run r22 moved
   only wires, so its cells and their places are those of the picture.

11.5 Release 1.0.1
------------------

Release 1.0.1 is commit 9a62381: the RTL, constraints and targets of
release 1.0, the flow made repeatable, and the views in ``views/``
written from the layout of run r18. Later commits keep its RTL,
testbench, constraints, flow scripts and settings (release 1.1.1 adds
only the fixed order of the views' SDC lines), so ``make`` still builds
its layout with run r18's fingerprints (``make release-fingerprints``),
and add release 1.1 beside it. What changed from 1.0:

- The layout is rebuilt exactly from the commit. Run r17 found why a
  clean checkout of 1.0 gave another layout: the clock tree stage took
  the order of its crossing delay stages from Tcl object handles, which
  spell memory addresses, and called OpenROAD's ``optimize_mirroring``,
  whose order follows the nets' addresses. Both are gone from the
  stage, OpenROAD sessions run without address randomization, and every
  stage writes a fingerprint (section 12).
- The global route and its repair are a stage of their own (``make
  grt``), so the detailed route can start again from them; the GDS is
  written without dates.
- The layout and views are those of run r18, not r16. Without the
  tree stage's mirroring, setup after routing read 12 ps worse than in
  r15 and the ECO took two rounds; the final figures are in section
  11.6.

``signoff run signoff/hacc.toml -j 8 --release`` on the r18 layout at
9a62381 gave SIGNOFF PASS (30 passed, the record check 17 of 17) in
both clones of run r18. Those clones are of 2895b7d, whose flow, RTL,
constraints and settings the release commit keeps; they reached it by
``git pull``. A third fresh clone, of 9a62381 itself, then ran ``make
signoff`` from an empty build folder: the same fingerprint at all 20
stages, every own script passing, and SIGNOFF PASS (29 passed,
``rebuilt`` included) (run r18, section 6). Run r22 rebuilt it again in
a fresh clone of 20c4883: 19 of 20 stages as in r18, the views stage
not (section 12), every own script passing, and SIGNOFF PASS (28
passed) with r18's figures.

11.6 Release 1.0 and the RTL freeze
-----------------------------------

Release 1.0 (commit 34e2d10, run r16) stays in the history. Its layout
can't be rebuilt from its commit (run r17), so its views should not be
used.

The RTL is frozen at commit ac6cdef. The outline is fixed with it: die
217.08 x 144.72 um, core 212.76 x 140.40 um (3:2, 53% of the frozen
RTL's synthesized cells and macros). One change followed the freeze,
for a reason from a report: commit 13c51ac registers the wake unit's
busy flags, because the clock-tree trials of run r07 showed the wake
register's input missing setup by 215 ps.

11.7 Targets by release
-----------------------

Each target of the specification against its measurement, for release
1.0.1 (run r18, commit 2895b7d, whose flow the release commit keeps)
and for release 1.1 (run r22, commit 643fed4; ``signoff run
signoff/hacc_eco1.toml`` and ``make eco1-own``). Release 1.1.1 has
release 1.1's layout; run r23 measured it again. Release 1.2's column
is run r24's (``signoff run signoff/hacc.toml``, ``make clock_report``
and ``make own-targets``), and so is release 1.3's (run r25). Release
1.3.1's figures are in the README (run r26).

.. list-table::
   :header-rows: 1
   :widths: 14 10 19 19 19 19

   * - Target
     - Specification
     - Release 1.0.1 (r18)
     - Release 1.1 (r22)
     - Release 1.2 (r24)
     - Release 1.3 (r25)
   * - Setup at SS, func
     - met at 941 ps
     - WNS +13.8 ps
     - +10.9 ps
     - +17.2 ps
     - +2.5 ps
   * - Hold at SS, TT, FF, both modes
     - met
     - worst +6.8 ps (FF, shift)
     - worst +5.7 ps (FF, shift)
     - worst +9.6 ps (FF, func), +9.9 ps (FF, shift)
     - missed on one scan path: -9.5 ps at FF, -4.2 ps at TT, both
       modes; +6.7 ps at SS
   * - Skew within a domain
     - 80 ps
     - clk_core 54.4 ps, clk_div2 30.3 ps, clk_div4 3.3 ps, clk_reg
       2.7 ps at SS; scan_clk 79.1 ps in shift (``make clock_report``)
     - clk_core 55.1 ps, clk_div2 30.2 ps, clk_div4 3.4 ps, clk_reg
       2.7 ps at SS; scan_clk 75.5 ps in shift
     - clk_core 64.2 ps, clk_div2 38.9 ps, clk_div4 4.0 ps, clk_reg
       1.5 ps at SS; scan_clk 68.9 ps in shift
     - clk_core 63.4 ps, clk_div2 33.5 ps, clk_div4 4.7 ps, clk_reg
       1.2 ps at SS; scan_clk 70.8 ps in shift
   * - Skew across crossing endpoints
     - 80 ps
     - 55.0 ps at SS, 42.3 ps at FF, 46.2 ps at TT
     - 54.0 ps at SS, 42.4 ps at FF, 45.8 ps at TT
     - 56.3 ps at SS, 39.0 ps at FF, 44.7 ps at TT
     - 59.8 ps at SS, 41.4 ps at FF, 46.5 ps at TT
   * - Insertion delay
     - 350 ps clk_core, 420 ps divided
     - 336.4 ps and 360.8 ps at SS
     - 337.0 ps and 357.5 ps at SS
     - 340.6 ps and 356.2 ps at SS
     - missed: 350.4 ps; 362.6 ps at SS
   * - Sustained throughput
     - at least 3.0 hits per cycle
     - 3.48 hits per cycle (model 3.49) with a slot closing every 900
       hits a link; 2.06 with slots closing every 260 and the readout
       running, as run r24 measured on release 1.1's RTL
     - the same as release 1.0.1
     - missed: 2.062 with the peak in one word and 2.683 on a boundary
       (seed 1), slots closing every 260 hits a link with the readout
       running
     - missed: at least 2.0 with the peak in one word and 2.6 on a
       boundary (seeds 1 to 16: 2.018 to 2.097 and 2.630 to 2.688)
   * - Hit latency, uncontended
     - at most 18 cycles
     - 15 awake, 16 from idle, RTL and final netlist (``make
       own-targets``)
     - 15 awake, 16 from idle, RTL and final netlist
     - 15 awake, 16 from idle, RTL and final netlist
     - 15 awake, 16 from idle, RTL and final netlist
   * - Slot close delay
     - 40 cycles
     - 40 cycles, RTL and final netlist
     - 40 cycles, RTL and final netlist
     - 40 cycles, RTL and final netlist
     - 40 cycles, RTL and final netlist
   * - Idle power
     - at most 15% of full load
     - 2.5% (0.609 mW idle against 24.17 mW, standard cells at TT)
     - 2.5% (0.611 mW idle against 24.31 mW, standard cells at TT)
     - 2.43% (standard cells at TT)
     - 2.48% (0.587 mW idle against 23.635 mW, standard cells at TT)
   * - SLVT share
     - at most 35% of cells
     - 4.4%
     - 4.41%
     - 4.05%
     - 4.20%
   * - Static IR drop
     - at most 3% per rail
     - 2.24% on VDD
     - 2.24% on VDD
     - 2.57% on VDD, 2.46% on VSS
     - 2.57% on VDD, 2.46% on VSS
   * - Die area
     - at most 31,416 um2
     - 31,416 um2 (217.08 x 144.72 um)
     - 31,416 um2, unchanged
     - 31,416 um2, unchanged
     - 31,416 um2, unchanged
   * - Placed cells
     - about 50,000 (estimate)
     - 84,255 in the final database, 80,336 placed with taps; 72,584
       synthesized
     - 85,423 in the final database (2,569 added, 1,401 removed)
     - 89,028 in the final database
     - 88,560 in the final database
   * - Utilization
     - 53% at the start
     - 61.0% final
     - 61.4% final
     - 61.01% final
     - 60.89% final
   * - Routing
     - M1 to M7, no violation
     - 0 overflow, 0 router violations, 598 mm
     - 0 router violations, 640 mm; 6,482 nets rerouted
     - 0 router violations, 589 mm
     - 0 router violations; sign-off routing and DRC passed
   * - Bench coverage
     - 90% of lines and branches
     - 99.6% of lines, 98.3% of branches
     - 99.8% of lines, 98.5% of branches (patched RTL)
     - 99.8% of lines, 98.5% of branches (patched RTL)
     - passed (``coverage``, 3 of 3)
   * - Mutants
     - 85% and 70% caught
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20
     - 29 of 30 and 19 of 20
     - 29 of 30 and 20 of 20

12 Repeatability
================

The same commit builds the same layout and views. Each stage writes a
fingerprint of its result into its log and into
``build/flow/fingerprints.txt``: the SHA-256 of its database written as
DEF, with the stage's other files (netlists, guides, SPEF without its
date line, the GDS, which ``flow/stream.py`` writes without dates, and
the views). Two builds are compared stage by stage with ``diff
BUILD_A/flow/fingerprints.txt BUILD_B/flow/fingerprints.txt``. The
``.odb`` files themselves are no fingerprint: two writes of the same
design can differ in a few bytes of net records that no result shows
(run r17, section 5). The ECO of release 1.1 writes its stages'
fingerprints into ``build/eco1/flow/fingerprints.txt`` the same way.

What this rests on, from the search of run r17 and the views of run
r23:

- The flow's own scripts take no order from Tcl object handles, which
  spell memory addresses (the clock tree stage did, and was mended).
- The clock tree stage does not call OpenROAD's ``optimize_mirroring``,
  whose order follows the nets' addresses. The placement stage still
  calls it; its result repeated in every build so far, and its
  fingerprint is the check.
- Every OpenROAD session of the flow runs with ``setarch -R`` (no
  address randomization).
- The detailed router's result does not depend on its thread count (7
  and 8 threads gave the same DEF), nor did placement's (4 and 8).
- The views stage puts the SDC commands that ``write_sdc`` takes from
  sets keyed by object address into the order of the objects they name
  (``flow/views.tcl``, ``sort_unordered``), keeping the lines of one
  object in the order written.

Where each build stood:

- Run r26: a fresh clone of b04cf7e, whose flow, patches and
  constraints are release 1.3.1's, wrote the main build's fingerprint
  at all 20 stages, the views included (``runs/r26_fingerprints.txt``),
  after the views stage began to sort the timing models' groups. A
  fresh clone of a0ea187 running ``make signoff`` wrote the same at
  all 20 stages (run record r26, section 3.3).
- Run r25: a fresh clone of release 1.3's flow, RTL, patches and
  constraints wrote the main build's fingerprint at all 19 layout
  stages (``runs/r25_fingerprints.txt``) and not at the views, whose
  SS Liberty wrote two arcs of ``reg_req`` in the other order
  (section 10).
- Run r24: a fresh clone of release 1.2's flow, RTL and constraints
  wrote the main build's fingerprint at all 19 layout stages and, once
  pulled to the testbench's last commit, at the views
  (``runs/r24_fingerprints.txt``).
- Run r18: three fresh clones of release 1.0.1 wrote the same
  fingerprint at all 20 stages (``runs/r18_fingerprints.txt``).
- Run r21: the ECO's first 24 stages, to the SLVT swaps, wrote the
  same fingerprints in two build folders.
- Run r22: a fresh clone of 20c4883 wrote r18's fingerprint at the 19
  layout stages and not at the views (``2bccd077`` against r18's
  ``be087169``; a second build folder gave ``2bccd077`` again), and
  r21's at all 26 ECO stages; taken to 643fed4 by ``git pull``, it
  wrote the main build's fingerprint at all 30 ECO stages, the clock
  stage and the GDS included (``runs/r22_eco1_fingerprints.txt``). The
  two ECO builds wrote the same LEF, Liberty, pin order, netlist and
  SPEF, and mode SDCs that differ only in the order of two pairs of
  lines, the cell derates of the two macro libraries, which
  ``write_sdc`` orders differently from session to session.
- Run r23: with the fixed order, the views were built three times each
  from the release and the ECO database of the main build, in separate
  sessions and folders: the three release builds gave ``be087169``,
  run r18's, and the three ECO builds ``00644ccc``, run r22's main
  build's. The fresh clone of release 1.1.1 then wrote the same at
  every stage of both records, the views included (run record r23).

To find the order-dependent places, run r23 read the mode SDCs of the
run r22 builds and the SDC writer of a public OpenSTA source (the
installed build's source is not on this machine). In the SDCs, only the
two pairs of macro derates differed. The writer sorts
clocks by definition, port delays, exceptions, case analysis, constants,
disabled timing and data checks by name, and loads, drives and driving
cells in netlist port order. It takes from sets without an order the
cell, instance and net derates, net loads, clock latencies, propagated
clocks and clock uncertainties on pins, and uncertainties between
clocks; of these, the mode SDCs of hacc hold only the cell derates of
the two macro libraries, and ``sort_unordered`` orders all of them. Of
the other views, the LEF, Liberty, pin order, netlist and SPEF (without
its date line) were byte-equal in every build compared (runs r18, r22
and r23); the pin order is sorted by the script itself.

Repeatability was shown on one machine with its installed tool builds.
Another machine or another build of OpenROAD may give another layout
from the same commit; the fingerprints then show at which stage.
