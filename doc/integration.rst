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

The layout figures below are those of run r18, the layout of release
1.0.1, which two fresh clones built alike.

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
be read. The netlist leaves out fillers and taps.

2 Pins and budgets
==================

2.1 Pins by side
----------------

The pins lie on the outline as listed below, in order from the south
end of the west and east sides and from the west end of the south
side. Positions are pin centres from run r18. The north edge has no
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
   * - ``scan_in``, ``scan_en``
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

2.3 Clock insertion
-------------------

The budgets assume the insertion delays below, from the clock pin to
the block's registers. The earliest and latest arrivals come from the
clock report of run r18 (late arrivals with the 5% derate), and the
mean is the sign-off's of run r18, taken midway between early and late
arrival at each register. The ranges include the SRAM clock pins, the
means only registers. Both include the BUFx2_ASAP7_75t_R driver that
the constraints set at the clock pin, which the timing models leave
out.

========  =====  ===================  ===================  ===================
Clock     Mode   SS: range (mean) ps  TT: range (mean) ps  FF: range (mean) ps
========  =====  ===================  ===================  ===================
clk_core  func   282 to 336 (283)     215 to 263 (218)     175 to 226 (183)
clk_div2  func   331 to 361 (317)     255 to 281 (246)     215 to 239 (208)
clk_div4  func   282 to 285 (261)     210 to 214 (196)     172 to 176 (161)
clk_reg   func   302 to 305 (283)     227 to 230 (213)     185 to 188 (175)
scan_clk  shift  295 to 374 (311)     220 to 290 (238)     179 to 246 (200)
========  =====  ===================  ===================  ===================

clk_div2 and clk_div4 have no pin. They are made inside from clk_core
and share its rising edge. The timing models carry these delays in their arcs, so a
chip tree that is balanced with the models needs no further offset.
The sign-off holds every register on a port path to within 5% of the
period of the mean (47 ps on clk_core). In run r18 the widest was 28 ps
on clk_core and 38 ps on scan_clk in shift, both at SS.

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
                                                                     ring, links, drift
``rst_reg_n``   clk_core and clk_reg          2 clk_reg (40 ns)      register port and its handshake
==============  ============================  =====================  ================================

Inside the block the path from each reset pin to its synchronizers is
bounded to 941 ps, with no hold check. After ``rst_core_n`` rises the core stays in reset
for 8 clk_core cycles and then clears every bank word in 128 clk_div2
cycles. ``hit_ready``, ``m_axis_tvalid`` and ``STATUS.ready`` stay low
from the first reset cycle until the clear pass has ended. A register
request that meets a core reset waits and is served after the clear
pass, while ``rst_reg_n`` alone ends a transfer without an acknowledge.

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

6 Scan
======

With ``scan_mode`` and ``scan_en`` at 1 every register runs on scan_clk,
the dividers are bypassed, and each chain shifts from ``scan_in[n]`` to
``scan_out[n]`` on the rising edge of scan_clk. In function both pins
must be 0. The scan flip-flop has only an inverted output, so every
stage inverts and a chain of odd length delivers its data inverted.
The chains below are those of the scan chain report in the build of
run r18.

========================================  ===========================  ======  =========
Chains                                    Clock in function            Length  Output
========================================  ===========================  ======  =========
0                                         clk_core, gated              703     inverted
1, 2, 3, 7, 8, 10, 12, 14                 clk_core, gated              704     true
4                                         clk_core, free-running       52      true
5                                         clk_reg                      37      inverted
6                                         clk_div4                     213     inverted
9, 11, 13, 15                             clk_div2                     586     true
========================================  ===========================  ======  =========

The 16 chains hold 8,981 flip-flops, so a load takes 704 scan_clk
cycles (3.52 us at 200 MHz). Shift is timed at 5 ns with the tester's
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
M2 to M7. In the abstract of run r18 each net has ten M9 straps, 1.6 um
wide, from y = 2.151 to 142.569 um, with their west edges at x = 5.36 +
21.6k um for ``VSS`` and x = 8.96 + 21.6k um for ``VDD`` (k = 0 to 9).

The specification allows a static drop of 3% on each rail inside the
block, counted from its M9 straps with ideal supplies there. The drop
in the chip's grid and bumps up to those straps is not part of this
share. The sign-off of run r18 measured the following at the bench
workload's 91.0 mW at TT.

======  ========  ==========  ====================================
Rail    Drop      Limit       Worst place
======  ========  ==========  ====================================
VDD     2.24%     3%          bank 15, north-east (210.7, 125.9)
VSS     2.15%     3%          bank 15, north-east (210.7, 125.5)
======  ========  ==========  ====================================

The power and both drops are estimates, because 75.7 mW of that power
is the SRAM macros', taken from their typical-only views and the
specification's macro figures.

8 Keep-outs
===========

The abstract obstructs every layer from M1 to M9 over the whole width
of the block, from its south edge to y = 142.691 um, so the chip routes
nothing across the block and reaches it only at its pins and M9 straps.
The 2.03 um strip above that along the north edge holds no pin and is
left open in the abstract of run r18. No cell of the block lies within
2.16 um of its outline (the core margin). The signal pins reach
0.096 um into the outline, so the chip must leave room to reach them
from outside on M4 along the west and east spans and on M5 along the
south spans of section 2.1.

The views describe the block in R0, and the abstract states no
SYMMETRY, so a placer will not flip it by itself. The pins and straps
follow the layers' preferred directions, so the block must never be
turned by 90 degrees.

9 Release 1.1
=============

Release 1.1 adds read-and-clear aliases of the five counts at 0x0018 to
0x001C (specification, section 8.4). A read there returns what a read
of the count returns and clears the count without losing an event, so
software that polls the counts no longer loses the increments between
a read and the old write-clear. The old addresses behave as in release
1.0.1. Nothing else changes for the chip team: the ports, pins, pin
order, outline, port budgets, scan chains and the power grid are those
of release 1.0.1, and its LEF and pin order equal release 1.0.1's byte
for byte. Its Liberty views (SS, TT, FF) are in ``views/eco1/``; the
netlist, SPEF, SDC and GDS are written by ``make eco1-views`` into
``build/eco1/flow/views``. The sign-off of release 1.1 gives SIGNOFF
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

The block is signed off: the whole sign-off run on the layout of run
r18 gave SIGNOFF PASS. The limits below are known.

- Hold in shift on the register port's inputs (reg_addr and reg_wdata
  into the core's access registers) is met through three fixed delay
  stages at each access register, sized from the sign-off figures of
  run r15, because the flow's own shift timing does not find those
  paths. The chip must hold these inputs steady during shift, as the
  shift constraints assume.
- The SRAM macros have typical-only timing views, carried at SS and FF
  with a 10% derate, so every path through them is an estimate. Neither
  SRAM model has a layout, so the GDS holds the 20 macros as empty cells
  and the sign-off's DRC and LVS take them as black boxes (run r18).
- The sign-off's DRC of run r18 ran the kit's deck on 66 of the die's
  330 windows. The kit has no LVS deck, so LVS traced the metal to the
  cells' pins and extracted no device.
- With two pending entries a link that alternates between two words of
  one bank is taken at about half rate (specification, section 5.2). The
  mixed workload sustains 3.48 hits per cycle (run r18).
- The placed design holds 80,336 cells including 4,874 taps, against
  the plan's estimate of about 50,000 (runs r16 and r18, whose placements
  are the same).
- One mutant of the sign-off's set survives (29 of 30 caught). It
  changes only data of a queue entry that becomes invalid in the same
  update, so no output shows it (run r18).
- Release 1.1 (run r22): the ECO's new wiring adds coupling to clock
  wiring; the ECO takes it off again only at the clock nets of the
  latest scan_clk sinks, so other clock arrivals differ from release
  1.0.1's by a few ps either way (see the table in section 9).
  Release 1.1's Liberty views carry these arrivals.
