.. ====================================================================
.. spec.rst  Specification of the hacc histogram accumulator
.. ====================================================================

=====================================================
hacc: EELS histogram accumulator, block specification
=====================================================

1 Design
========

The block ``hacc`` builds energy-loss histograms from the hits of an
electron-counting sensor quadrant. Four 64-bit valid/ready links deliver
hits and pixel-end markers. Four correction lanes look up a per-column
offset, apply a time-walk correction, assign each hit to a scan slot and
shift its energy channel by the current drift. A 4-to-16 crossbar routes
the corrected hits to sixteen histogram banks, merging hits that meet on
one bank word. Each bank accumulates four saturating 16-bit counts a
word by read-modify-write on ``clk_div2``. Closed slots stream out on a
64-bit AXI4-Stream, clearing as they are read. A drift tracker on
``clk_div4`` follows the zero-loss peak and returns its position to the
lanes. A request/acknowledge register port on ``clk_reg`` loads the
tables, windows and settings.

The block is implemented flat on ASAP7 at 1.0625 GHz (941 ps) at the SS
corner (0.63 V, 100 C) with 5% on-chip variation. It holds 4 table
macros (``fakeram_256x64``) and 16 bank macros (``fakeregfile_128x64``).

1.1 Parameters
--------------

The parameters below are fixed at synthesis. ``PENDING_ENTRIES`` is the
only one the top level exposes.

=====================  =======  ===========================================
Parameter              Value    Meaning
=====================  =======  ===========================================
``PENDING_ENTRIES``    2        pending-increment entries per bank (2 to 8)
``LANE_FIFO_DEPTH``    12       crossbar FIFO entries per lane
``QUEUE_DEPTH``        4        bank queue entries
``BEAT_FIFO_DEPTH``    8        readout beat FIFO entries
``CLOSE_DELAY``        40       clk_core cycles from close event to close
``CLEAR_CYCLES``       128      clk_div2 cycles of the clear pass
=====================  =======  ===========================================

2 Hit and marker words
======================

Each link word is 64 bits. Bit 63 tells a hit (0) from a pixel-end
marker (1). Reserved bits are ignored by the block and should be sent
as zero.

The hit word is laid out as follows.

=========  =======  ============================================
Bits       Field    Meaning
=========  =======  ============================================
63         kind     0 for a hit
62:55      tag      scan-slot tag of the pixel
54:45      column   energy column, 0 to 1023
44:36      row      sensor row (not used by the histograms)
35:20      toa      time of arrival, unsigned, in time units
19:10      tot      time over threshold, unsigned
9:0        -        reserved
=========  =======  ============================================

The marker word is laid out as follows.

=========  =======  ============================================
Bits       Field    Meaning
=========  =======  ============================================
63         kind     1 for a marker
62:55      tag      tag of the slot whose pixels have ended
54         end      end of scan: the link sends no more hits
53         start    start of scan: sets the link's position
52:0       -        reserved
=========  =======  ============================================

A link sends its words in tag order. After its marker for tag ``p`` it
sends only hits tagged ``p+1`` until its marker for ``p+1``. A scan on
one link is a start marker, then hits and markers, and finally a marker
with ``end`` set. The aggregator sends the same start tag on all four
links. A start marker with tag ``p`` announces that the hits which
follow carry tag ``p+1``, so it acts as the marker for ``p``. A marker
may carry ``start`` and ``end`` together (an empty scan).

3 Correction lane
=================

Each lane handles the words of its own link in order. The lane pipeline
has five clk_core stages and never stalls. Words leave it into the
lane's crossbar FIFO.

3.1 Table entry
---------------

The lane reads table word ``column[9:2]`` of its own table and takes the
16-bit entry at bits ``16*column[1:0]+15 : 16*column[1:0]``. Bits 15:8
of the entry are a signed time offset ``toff`` and bits 7:0 a signed
channel offset ``coff``.

3.2 Time-walk correction
------------------------

The time-walk is a 32-segment piecewise-linear function of ``tot``.
Segment ``n = tot[9:5]`` has a signed 16-bit offset ``W_n`` and a
signed 16-bit slope ``S_n`` (in time units per 32 steps of ``tot``),
held in the ``WALK`` registers and shared by the four lanes. With
``f = tot[4:0]``::

    walk = W_n + ((S_n * f) >>> 5)              (17-bit signed)
    t    = toa - walk - toff                    (20-bit signed)

The product is exact (21-bit signed) and the shift is arithmetic, so
it rounds toward minus infinity.

3.3 Slot selection
------------------

Four signed 20-bit window registers, ``T_MIN <= T_LO <= T_HI <= T_MAX``,
select the slot of the hit from its corrected time.

====================================  ==================  ===========
Condition                             Slot                Drop reason
====================================  ==================  ===========
``t < T_MIN`` or ``t > T_MAX``        none                time
``T_MIN <= t < T_LO``                 ``tag - 1``         -
``T_LO <= t <= T_HI``                 ``tag``             -
``T_HI < t <= T_MAX``                 ``tag + 1``         -
====================================  ==================  ===========

Slot tags are 8-bit and wrap. The hit is dropped for slot when its slot
is not open (section 6) at the lane's last stage.

3.4 Channel and drift
---------------------

The raw channel is ``craw = column + coff`` (12-bit signed). The lanes
flag a hit as zero-loss when ``ZL_LO <= craw <= ZL_HI``. The channel
used for the histogram subtracts the rounded drift::

    dround  = (D + 8) >>> 4                     (D in 1/16 channel, 17 bits)
    channel = craw - dround

A hit with ``channel < 0`` or ``channel > 1023`` is dropped for channel.
Each lane holds its own copy of ``D``, loaded when the lane takes a
marker word, so every hit between two markers of one link is corrected
with one drift value. ``D`` is the tracker's value when ``CTRL.track``
is 1 and ``DRIFT_SET`` otherwise.

3.5 Drop rules and counters
---------------------------

The drop checks are applied in the order time, channel, slot. A dropped
hit increments exactly one counter (``DROP_TIME``, ``DROP_CHANNEL`` or
``DROP_SLOT``). Words discarded by the link rules of section 6.2 count
in ``DROP_WORD``. Counters are 32 bits, saturate and clear on any
write. Every hit that is not dropped counts in ``HIT_COUNT`` when it
leaves the lane. From release 1.1 each counter can also be read and
cleared in one access through its alias (section 8.4).

4 Histogram map
===============

Slot ``s`` occupies ring entry ``s[2:0]``. Bank ``b`` holds the channels
with ``channel[5:2] = b``. Its word address is ``{s[2:0], channel[9:6]}``
and the count lane within the word is ``channel[1:0]``, at bits
``16*lane+15 : 16*lane``. Each count is unsigned and saturates at
65535. The sixteen banks together hold 8 slots of 1,024 channels.

5 Crossbar and banks
====================

5.1 Crossbar
------------

Each lane feeds a 12-entry FIFO that is bypassed when empty. In each
clk_core cycle the crossbar takes the head hit of every lane FIFO that
can proceed. Heads that fall on one bank word merge into one queue
entry holding an increment of 0 to 4 for each of the word's four
counts. Where heads address different words of one bank, the lane
nearest after the last winner of that bank in the order 0, 1, 2, 3
wins (round robin per bank) and the others wait. A bank queue takes at
most one entry per clk_core cycle. The crossbar has two stages:
arbitration and merge, then the queue write.

A marker at a FIFO head leaves in one cycle without a bank, and is then
counted as delivered for the closing rule of section 6.3. Because words
leave each FIFO in order, every hit that a link sent before a marker
has entered its bank queue when the marker leaves.

hit_ready is the registered credit of the lane: it is 1 when the FIFO
has room for every word that the link register and lane pipeline may
still hold (seven words) and one more. A word enters the lane from the
link register only while its FIFO has that room, so under back-pressure
it waits there, and a hit meets register values, the drift value and
its count when it enters the lane.

5.2 Bank queues and pending entries
-----------------------------------

Each bank queue holds 4 entries. It is written on clk_core and read on
clk_div2 across a single-cycle timed path, so an entry written at a
clk_core edge can be taken at the next clk_div2 edge. At each clk_div2
edge a bank takes up to two entries, the second only with the first,
into its input stage. In the next clk_div2 cycle each merges into a
pending entry with the same word address, or else takes a free pending
entry. The take itself compares no address, so that the crossing stays
a short path: an entry is taken only when a pending entry is sure to be
free for it whatever its word (the entry committed at that edge counts
as free), and a second entry of the first one's word needs no entry of
its own. Takes also stop while any pending increment has reached 16,
so a merge never overflows its 5-bit increment. With two pending
entries a bank whose entries alternate between two words is therefore
taken at about half rate. Once slots close often this limits the
workload of section 12.1 (see there). The queue gives back-pressure when the
pending entries cannot take its head; hits are never discarded in the
bank path.

A pending entry holds a word address and four 5-bit increments. The entry being
committed takes no more increments, so a later increment for its word
takes a new pending entry. Each clk_div2 cycle the
bank commits the oldest pending entry by read-modify-write: read the
word, add the four increments with saturation at 65535, and write the
changed counts under the write mask. An increment for a word that is in
the read-modify-write pipeline is added to the value being written
(forwarding), so back-to-back commits to one word never lose a count.

5.3 Readout port sharing
------------------------

The readout reads a word in one clk_div2 cycle and writes it to zero in
the next. In those two cycles it has priority on the bank's read and
write ports, and the bank's commit waits one cycle.

6 Slots and readout
===================

6.1 Ring
--------

The eight ring entries each hold a state and the full 8-bit tag of the
slot they carry.

==========  =====================================================
State       Meaning
==========  =====================================================
FREE        holds no slot; its bank words are zero
OPEN        accepts increments for its tag
CLOSING     the close timer runs; late increments still land
CLOSED      waits for readout, in close order
READING     being streamed and cleared
==========  =====================================================

A hit's slot is open when the entry ``slot[2:0]`` is OPEN or CLOSING
with tag equal to ``slot``. Otherwise the hit is dropped for slot.

6.2 Link positions and the hold rule
------------------------------------

Each link has a position ``pos``, the tag of the last marker it has
taken, and a state: unsynchronized, synchronized, lost or ended. The
marker rules are applied where the link register hands the word to the
lane. A link that is held keeps the word in its register, so its
hit_ready falls. Other links are not held by it. A tag is beyond the
base when its 8-bit difference from the base is positive.

Tags say where a word lies within a scan, but not which scan it belongs
to, since tags wrap and a scan may run any number of markers. Scans are
therefore numbered. Each link counts in a 4-bit scan count the start
markers that it has transferred at its port, less those that the rules
below discard, so every word in a link register belongs to a known
scan of that link: the one whose start marker was the last counted
before it. The block keeps the number of the scan in progress, or of
the next scan while none is in progress. A start marker opens the next
scan when its number is that scan's. The scan counts and the block's
number are compared by their 4-bit difference, which stays within
four.

The table gives the rules. Words that it does not name are discarded
and counted in ``DROP_WORD``, and a start marker so discarded starts no
scan.

==================================  ==========================================
Word on link i                      Action
==================================  ==========================================
start marker ``p`` of the next      base := p, pos := p, link synchronized;
scan, no scan in progress           every other link that has passed this
                                    start marker becomes lost, the rest
                                    unsynchronized
start marker of a later scan, no    held until its scan is the next
scan in progress
start marker ``p``, unsynchronized  taken if ``p`` = base
marker ``m``, not a start,          taken if ``m`` = pos+1
synchronized
hit, synchronized                   passed to the lane
start marker, ended or lost         held until all four links have ended or
                                    are lost, every end marker has left its
                                    crossbar FIFO and every slot of the scan
                                    has closed; the scan then ends, and the
                                    marker opens the next scan if it is that
                                    scan's
==================================  ==========================================

The scan ends, and the base is cleared, once every link has ended or is
lost, every end marker has left its FIFO and every slot of the scan has
closed.

A lost link has passed the start marker of the scan in progress without
the block taking it. Its words are discarded until its next start
marker, which belongs to a later scan and is held until that scan is
the next. A lost link counts as ended in the hold rule, the close rule
of section 6.3 and ``STATUS``, so the other links go on without it.

A core reset clears the ring, the base, the positions and the link
states, but not the scan counts. After it, the next scan is the one
after the scan that the link furthest behind has begun last: the scan
whose start marker that link sends next. Every link whose count shows
that it has transferred that start marker, or a later one, before the
reset is lost, and the others are unsynchronized. So every link takes
part from the first scan whose start marker it sends after the reset,
except a link that has already sent that scan's start marker (the reset
discarded it from the link register) or one further ahead: such a link
sits out until the scan of its next start marker. Words of the
interrupted scan and of any scan sat out are discarded and counted in
``DROP_WORD``. A link whose count is two scans beyond the block's
number takes at most one more word until the block's number advances:
hit_ready is a register set from the count before each transfer, so it
falls one cycle after the transfer that brings the count two beyond.
The four counts stay within four of each other whatever the order of
words and resets. When both resets are seen low at once (section 10),
as at power-up, the scan counts are cleared too, and the block takes
each link's first start marker as the start of one scan.

When several links offer start markers in one cycle with no base, the
lowest-numbered link sets the base. At most one marker is taken in any
two consecutive clk_core cycles over the whole block, and only after
it has stood one cycle in the link register, so each decision is taken
from registered state that the last one left.

Taking a marker ``m`` needs ring entries ``m`` to ``m+2`` to be FREE or
to carry that slot, and opens the FREE ones. A marker with ``end`` set
needs and opens no slot, since its link sends no more hits. A marker is held while any of those entries
carries another slot, or while ``m > lowest + 1``, where ``lowest`` is
the lowest position among the synchronized links (an unsynchronized
link counts at the base, a lost or ended one not at all). Tags wrap at 256, so positions are compared
by their 8-bit difference, which stays within a few slots. So no link runs two markers ahead of the
slowest one, and the slowest link is never held by this rule. A marker
with ``end`` set is taken by the same rules and then ends the link. A
link that has ended counts as having delivered every marker.

6.3 Closing
-----------

A close event for slot ``s`` happens in the cycle in which the last of
the four links has delivered its marker for ``s+1`` at the crossbar
FIFO head (section 5.1), or has ended or is lost (section 6.2). Slots
close in tag order. When all four links have ended, every remaining open slot has its close
event, one a cycle in tag order. The slot enters CLOSING at its close
event and CLOSED exactly ``CLOSE_DELAY`` = 40 clk_core cycles later.

The close delay is derived from the worst drain of the bank path after
the marker leaves the FIFO. The last hit of the slot is then at most in
the crossbar's second stage (1 cycle), followed by the queue write
(1 cycle). Ahead of it in its bank are at most ``QUEUE_DEPTH`` queue
entries and ``PENDING_ENTRIES`` pending entries, each committed in one
clk_div2 cycle (2 clk_core cycles), with one cycle in eight lost to the
readout. The read-modify-write of its own entry then takes 3 clk_div2
cycles, and the wait for a clk_div2 edge one more clk_core cycle::

    2 + ceil(2 * (4 + 4 + 1) * 8/7) + 6 + 1 = 2 + 21 + 6 + 1 = 30 cycles

At eight pending entries the same sum gives 39 cycles. The delay is set
to 40 cycles, which covers every setting from 2 to 8 pending entries,
with a margin of 10 cycles at the planned four. The bank asserts in
simulation that no commit addresses a slot that is CLOSED or READING.

6.4 Readout
-----------

Closed slots are read in close order. A slot streams 256 beats. Beat
``k`` is bank ``k[3:0]``, word ``{slot[2:0], k[7:4]}``, so it carries
channels ``4k`` to ``4k+3``, channel ``4k+j`` at ``tdata[16j+15:16j]``.
``m_axis_tlast`` is 1 on beat 255 and ``m_axis_tuser`` is ``slot[2:0]``
on every beat. The readout issues two banks each clk_div2 cycle (beats
``2j`` and ``2j+1``), reads the word and writes zero to it in the next
cycle, and returns the data on two 64-bit buses into an 8-entry beat
FIFO on clk_core. It issues only when the FIFO has room for both beats
including those in flight, so tready stalls never lose a beat. The
entry becomes FREE when its last word has been cleared.

7 Drift tracker
===============

For each hit that leaves a lane not dropped and flagged zero-loss, a
core-side adder sums ``craw - ZL_LO`` and counts the hits over each
clk_div4 period and hands both sums to the tracker. On clk_div4 the
tracker sums a frame. A frame ends at each close event. At the frame
end, if the frame count ``N`` is at least ``DRIFT_MIN`` and above zero,
the tracker computes, in 1/16 channel::

    C = 16 * ZL_LO + floor(16 * sum / N)
    e = C - ZL_REF
    D = D + ((e - D) >>> CTRL.shift)

and clears the frame sums. The sums are cleared at every frame end,
also when ``N`` is below ``DRIFT_MIN``. A close event ends the frame at
the end of the clk_div4 period in which it falls. A frame end that
falls while the division of the previous frame runs takes effect when
that division has ended, and the frame takes the hits up to then.
Frame ends within one division make one frame. Because the window test and the
sums use the channel before the drift is subtracted, ``D`` settles at
the true displacement of the peak from ``ZL_REF`` and not at half of it.
``D`` resets to zero.

8 Register port and register map
================================

8.1 Handshake
-------------

The controller drives ``reg_addr``, ``reg_we`` and ``reg_wdata`` and
then raises ``reg_req``. The block performs the access and raises
``reg_ack``, with ``reg_rdata`` valid for a read. The controller then
drops ``reg_req`` and the block drops ``reg_ack``. Address and data
must stay stable while ``reg_req`` is 1. ``reg_req`` is synchronized by
two stages on the free-running clk_core, and ``reg_ack`` by two stages
on clk_reg. ``reg_rdata`` is loaded on clk_reg from the read-data
register, which is stable while the acknowledge flag is set, and holds
its value until the next read.

A request that the core sees while it is in reset (``rst_core_n`` low
and the 8 cycles after) waits until the clear pass has ended, and is
then performed. One raised after the reset has ended is served at
once, and ``STATUS.ready`` then reads 0. An access that the core
performed before the reset is acknowledged with its data from before
it, also while the reset runs.

A register reset (``rst_reg_n`` alone) ends a transfer in progress
without an acknowledge, and the controller must start it again. The
access may already have been performed in the core. For a write the
repeated transfer writes the same value again. For a read of a count
alias (section 8.4) the count has already been cleared, so the value of
that read is lost, and the repeated read returns only the events
counted since the clear.

The controller drops ``reg_req`` when ``rst_reg_n`` falls and ignores
``reg_ack`` until the reset has ended. The port side of the handshake
is reset within two clk_core cycles, but ``reg_ack`` only after two
clk_reg edges, so an acknowledge that was already passing the clk_reg
synchronizer can still rise in that time, with ``reg_rdata`` at zero.

A register reset does not stop an access that the core has begun. A
table fill (section 8.3) runs on for up to 256 clk_core cycles, and a
request raised before it ends is acknowledged when the fill ends,
without being performed, and a read then returns the previous read's
data. After a register reset that may have cut a fill, the controller
waits 256 clk_core cycles (13 clk_reg cycles) before its next request.

8.2 Register map
----------------

Addresses are word addresses. Unmapped addresses read as zero and
ignore writes.

=========  ===================  ======  ===========================================
Address    Name                 Access  Fields
=========  ===================  ======  ===========================================
0x0000     ``ID``               RO      0x48414343
0x0001     ``CTRL``             RW      [0] track, [6:4] shift
0x0002     ``STATUS``           RO      [0] ready (reset and clear done), [1] idle
                                        (data path, without the register access),
                                        [2] base set, [7:4] links synchronized,
                                        [11:8] links ended
0x0003     ``DRIFT_SET``        RW      [15:0] drift in 1/16 channel, signed
0x0004     ``DRIFT``            RO      [15:0] tracker drift ``D``, signed
0x0005     ``ZL_WINDOW``        RW      [9:0] ``ZL_LO``, [25:16] ``ZL_HI``,
                                        unsigned
0x0006     ``ZL_REF``           RW      [13:0] reference, unsigned, 1/16 channel
0x0007     ``DRIFT_MIN``        RW      [15:0] least zero-loss hits a frame
0x0008     ``T_MIN``            RW      [19:0] signed
0x0009     ``T_LO``             RW      [19:0] signed
0x000A     ``T_HI``             RW      [19:0] signed
0x000B     ``T_MAX``            RW      [19:0] signed
0x0010     ``DROP_TIME``        RO/C    32-bit count
0x0011     ``DROP_CHANNEL``     RO/C    32-bit count
0x0012     ``DROP_SLOT``        RO/C    32-bit count
0x0013     ``DROP_WORD``        RO/C    32-bit count
0x0014     ``HIT_COUNT``        RO/C    32-bit count
0x0018     ``DROP_TIME_RC``     RC      alias of ``DROP_TIME`` (release 1.1)
0x0019     ``DROP_CHANNEL_RC``  RC      alias of ``DROP_CHANNEL`` (release 1.1)
0x001A     ``DROP_SLOT_RC``     RC      alias of ``DROP_SLOT`` (release 1.1)
0x001B     ``DROP_WORD_RC``     RC      alias of ``DROP_WORD`` (release 1.1)
0x001C     ``HIT_COUNT_RC``     RC      alias of ``HIT_COUNT`` (release 1.1)
0x0020+n   ``WALK[n]``          RW      [15:0] ``W_n``, [31:16] ``S_n``, n = 0..31
0x0100     ``TBL_LO``           RW      staging word [31:0]
0x0101     ``TBL_HI``           RW      staging word [63:32]
0x0102     ``TBL_CMD``          WO      [7:0] word, [9:8] lane, [13:12] operation
=========  ===================  ======  ===========================================

Bits outside the fields read as zero, and signed fields are not
sign-extended. Settings reset to zero on a core reset, except ``T_MAX``
which resets to 0x7FFFF. ``TBL_LO`` and ``TBL_HI`` are not reset: they
keep the staging word over a core or register reset, so that a table
access held over a core reset writes the word loaded before it, and
are unknown after power-up until written. Writes take effect in one clk_core cycle, so a hit sees a
register's old or new value whole. RO/C is read-only with clear on
write, and RC is read and clear (section 8.4).

8.3 Table access
----------------

A table holds four column entries a word and has no write mask, so the
port writes whole words from the staging register. ``TBL_CMD``
operations are: 0, write the staging word to the word; 1, read the word
into the staging register; 2, fill all 256 words of the lane with the
staging word. Each access takes one cycle of the lane's table port, and
the lane's input waits for it. A fill takes 256 cycles. The acknowledge
comes after the access has ended. Tables are not cleared by reset.

8.4 Counters
------------

A counter takes the events of one clk_core cycle (0 to 4, one a lane)
into a registered increment, which it adds in the next cycle. Each
count is kept as two 16-bit halves with a registered carry between
them. A read returns the low half, and the high half with any pending
carry added, or 0xFFFFFFFF once the count has saturated. A saturated
count stays at 0xFFFFFFFF until it is cleared.

A read of a count at 0x0010 to 0x0014 leaves it unchanged. A write
there, whatever the data, clears it to zero, and the increment added in
the clear's own cycle is lost, as are the events between an earlier
read and the clear.

A read of an alias at 0x0018 to 0x001C returns exactly what a read of
the count would return in the same access cycle. In that same clk_core
cycle the count takes that cycle's increment as its new value, in place
of adding it, so each event is counted either in the value read or in
the count left, never in both and never in neither. A saturated count
read through its alias returns 0xFFFFFFFF and restarts from that
cycle's increment. A write to an alias is ignored.

Conservation rule. For each counter, the sum of the values read through
its alias, plus the count left at the end, equals the number of events
since the last core reset or write-clear, with two exceptions:

- a count that saturated between two alias reads returns 0xFFFFFFFF
  for that interval, so the events above 0xFFFFFFFF are not counted;
- an alias read cut by a register reset (section 8.1) loses its value.

A core reset clears every count. An alias read that meets a core reset
returns either its value from before the reset, if its acknowledge flag
was already set, or the events counted since the reset, and the ports
do not show which. The sum is therefore taken from the first alias read
performed wholly after the reset.

The aliases add no register. Keeping the value of a cut alias read
would need a register to hold it and a path to add it back, which the
release 1.1 change leaves out.

9 Clocking
==========

9.1 Clock structure
-------------------

The clocks are built from the pins as follows.

==============  ========================================  =====================
Net             Source                                    Sinks
==============  ========================================  =====================
``core_free``   mux(scan_mode: scan_clk, clk_core)        wake, port handshake,
                                                          reset synchronizers
``core_gated``  root clock gate, enable from wake         clk_core sinks
``div2_root``   mux(scan_mode: core_gated, div2 gate)     clk_div2 sinks, banks
``div4_root``   mux(scan_mode: core_gated, div4 gate)     clk_div4 sinks
``reg_root``    mux(scan_mode: scan_clk, clk_reg)         clk_reg sinks
==============  ========================================  =====================

The divider is a two-bit counter on ``core_gated``. Each divided clock
is taken from a clock gate on ``core_gated`` that its counter state
enables once every two (or four) cycles, so its rising edges come from
the same ``core_gated`` edge as the clk_core sinks and its high phase
is one clk_core high phase. The generated clocks ``clk_div2`` and
``clk_div4`` are defined on the bypass mux outputs. Core logic takes
the divided phase from the counter itself, so the relation holds after
any reset length or scan load. The divider is behind the root gate, so
a stop leaves it in phase with every core register.

A divider register driving the clock directly would give rising edges
one clock-to-output later than clk_core. In a zero-delay simulation the
divided registers would then sample clk_core data after its update,
unlike the balanced silicon, so the gate form is used.

9.2 Crossings
-------------

Crossings between clk_core, clk_div2 and clk_div4 are single-cycle
timed paths: bank queues, readout commands, readout return, window sums,
frame end and the drift value. clk_reg is asynchronous to all. Its
crossings are the request, the acknowledge and the reset status, each
through a two-stage synchronizer, with qualified address and data.

9.3 Clock trees
---------------

The trees are built from the root gate by the tool, in SLVT buffers
(BUFx4 to BUFx16f), with leaf clusters of at most 20 sinks within
40 um and a fanout of 10 while they are built. The leaf clock gates
are SLVT ICGx2. In LVT the clk_core tree reached 386 ps at SS once
routed (run r10), over the 350 ps that the port budgets assume, and
SLVT takes about an eighth off each stage. SLVT is 4.3% of the cells
after the change (run r12), against a limit of 35%. In the released
layout clk_core reaches 336.4 ps and clk_div2 360.8 ps at SS, and the
crossing path skew is 55.0 ps (run r18).

The tree stage then adjusts the trees as follows.

=====================  ====================================================
Adjustment             Reason
=====================  ====================================================
SRAM clock pins        taken off before the build and fed by one BUFx12f
                       beside each macro, one level above the leaf
                       buffers of their clock, so that they arrive with
                       the registers rather than on the separate macro
                       tree that the tool builds
Free-running branch    ``core_free`` registers kept within 15 ps of the
                       gated tree's mean
clk_div4 root          delayed by BUFx12f stages to within 15 ps of the
                       clk_core mean
clk_reg root           delayed by BUFx12f stages to the clk_core mean
Crossing registers     clk_core registers on a crossing delayed by LVT
                       BUFx2 stages into a 60 ps window below the latest
                       divided arrival, never past 35 ps under the
                       insertion limit
Wake register          clock delayed by BUFx2 stages to 20 ps under the
                       gated mean, because it captures hit_valid
=====================  ====================================================

The clk_reg tree has only 37 sinks, so it is about 200 ps shorter than
the core tree at SS (run r12). In shift mode scan_clk reaches those registers through
the register clock mux, and without the delay the last register of
their chain launched onto scan_out 300 ps ahead of the other chains,
which missed output hold and the port skew. The 20 ns clk_reg period
leaves ample room, so 13 BUFx12f stages beside the root make up the
difference (run r12). Fewer, slower stages would do the same. The
total delay, not the stage count, sets the skew, and the 5% on-chip
variation scales with that total. BUFx2 stages would need about ten,
and the hold-buffer cells are on the flow's don't-use list. The 13
stages cost under 3 um2, so they were kept.

10 Resets
=========

Both reset pins are active low and asynchronous to every clock. Each is
sampled by a two-stage synchronizer, and every register then resets
synchronously.

==============  ============  ===========================================
Reset           Minimum low   Effect alone
==============  ============  ===========================================
``rst_core_n``  2 clk_core    clk_core, clk_div2 and clk_div4 domains,
                              settings, ring, links apart from their
                              scan counts, drift; then the clear pass
``rst_reg_n``   2 clk_reg     clk_reg domain and the port handshake on
                              the free-running clk_core
==============  ============  ===========================================

Both pins are seen low at once when their synchronizers, both clocked
by clk_core, sample them low at the same edge. That is sure when the
two pins are low together for at least two clk_core periods, and never
happens when one pin is high again at least one clk_core period before
the other falls. Low times closer than that may be seen either way. A
reset of both pins must therefore overlap by two clk_core periods, and
a reset of one pin alone must keep one clk_core period clear of the
other pin's low time. While both pins are seen low at once, as at
power-up, the links' scan counts are cleared as well (section 6.2).
The minimum low time is two
periods of the sampling clock, so that at least one sampling edge sees
the reset whatever its phase. The core
reset is held inside the block for 8 clk_core cycles after the
synchronized pin is released. The divider is held clear while the pin
is seen low and runs during those 8 cycles, so every clk_div4 register
sees two of its edges in reset. The root gate opens in the cycle after
the reset is seen and stays open throughout. After the core reset ends, the clear pass writes
zero to all 128 words of every bank in 128 clk_div2 cycles. hit_ready
stays low and ``m_axis_tvalid`` stays low from the first reset cycle
until the clear pass has ended. A readout cut by the reset is not
resumed. The register handshake is not touched by a core reset, and a
pending access waits for the core as in section 8.1. A register reset
alone ends a transfer in progress without an acknowledge.

11 Idle and wake
================

The block is idle when no hit is offered, no register request is
pending and every lane, FIFO, queue, pending entry, close timer,
readout, beat FIFO, drift computation and register access is empty.
The wake unit runs on ``core_free``.

The wake unit registers the busy flags of the block, so it sees them
one cycle late, while hit_valid and reg_req are read directly. Because
a block that is not busy and takes neither a hit nor a request stays
not busy, the late flags still decide correctly.
When the block is idle, hit_ready is driven low for one ``core_gated``
edge. If no hit was accepted on that edge and the block is still idle,
the root gate closes. Any hit_valid or reg_req opens the gate on the
next ``core_free`` edge, and hit_ready rises one gated edge after the
gate has opened. A hit offered to a stopped block is therefore taken
two cycles after it is first offered.

Idle power must be at most 15% of the full-load power, both counted
over the standard cells only (the SRAM macros are left out). Idle is
clk_core running at the pin with no hits and no readout. Full load is
the sustained workload of the testbench. Both are taken on the final
netlist with extracted parasitics at the sign-off power corner (TT),
by ``make measure``.

12 Latency
==========

The latency from the first cycle in which hit_valid is offered to the
write of the bank word is counted in clk_core cycles.

=============================  ==========  ======
Stage                          Clock       Cycles
=============================  ==========  ======
Wake from idle                 clk_core    0 or 2
Link register, lane (5)        clk_core    6
Crossbar (2), queue write      clk_core    2
Wait for clk_div2 edge         -           0 to 1
Merge, read, write (3)         clk_div2    6
Total                                      14 to 17
=============================  ==========  ======

The target is 18 cycles without contention. The latency is fixed by
design, so no queue adds a stage on the uncontended path.

12.1 Throughput and latency from the reference model
----------------------------------------------------

The cycle model of the crossbar, queues, pending entries and banks
(``model/hacc_cycle.py``) gives the sustained hits per clk_core cycle
with a hit offered on every link in every cycle and 40% of the hits in
the zero-loss peak. The peak covers eight channels on a four-channel
boundary (two banks) or four channels inside one bank word. The other
hits spread evenly over the 1,024 channels. Without readout every hit
falls in one slot. In the readout columns each link sends a marker
after every 260 hits, so slots close and are read out while the hits
go on. The links then drift a slot apart, and the figure is taken once
that drift has settled (20,000 cycles). The table below is generated by
``python3 model/sweep.py``.

.. Generated by model/sweep.py from the cycle model in model/hacc_cycle.py.

===============  ========  =================  ========  =================  ==============  ==================
PENDING_ENTRIES  Boundary  Boundary, readout  One word  One word, readout  Latency, awake  Latency, from idle
===============  ========  =================  ========  =================  ==============  ==================
2                3.57      2.66               3.52      2.08               13 to 14        15 to 16
3                3.61      3.02               3.59      2.52               13 to 14        15 to 16
4                3.61      3.14               3.59      2.73               13 to 14        15 to 16
5                3.61      3.18               3.59      2.78               13 to 14        15 to 16
6                3.61      3.16               3.59      2.79               13 to 14        15 to 16
7                3.61      3.16               3.59      2.79               13 to 14        15 to 16
8                3.61      3.16               3.59      2.79               13 to 14        15 to 16
===============  ========  =================  ========  =================  ==============  ==================

With the hits in one slot, two pending entries sustain more than 3.0
hits per cycle. With slots closing they do not. A link that lags a slot
sends its peak hits to the previous slot's word of the same bank, so
they no longer merge with the other links' hits, the peak bank
alternates between two words, and at two pending entries the take rule
of section 5.2 halves its rate. From three entries the crossbar, which
writes one entry a cycle into the peak bank's queue, sets the limit,
and no setting reaches 3.0 with the peak in one word. The target of at
least 3.0 hits per cycle is therefore missed with slots closing. At two
pending entries the block sustains at least 2.0 hits per cycle with
the peak in one word and at least 2.6 with the peak on a boundary, so
the figure that the requirements give for two pending entries, 2 hits
per cycle, is met.

PENDING_ENTRIES is 2, the setting nearest the placed-cell plan
(section 14.3). The testbench's workload runs both readout cases in
one scan, with the same slots and drift, and each seed draws its own
channels and peak position. The table gives for each case a floor
below the lowest of seeds 1 to 64, and in brackets their spread (run
r26). The latency run measures 13 to 15 cycles from an awake
block and 16 from idle.

===============  ==========================  ==========================
PENDING_ENTRIES  Peak on a boundary          Peak in one word
===============  ==========================  ==========================
2                at least 2.6 (2.629 to      at least 2.0 (2.010 to
                 2.693)                      2.097)
8                at least 3.15 (3.176 to     at least 2.75, below 3.0
                 3.303)                      (2.794 to 2.844)
===============  ==========================  ==========================

13 Test mode
============

In scan shift ``scan_mode`` is 1, every register runs on ``scan_clk``
through the scan muxes and the dividers are bypassed. The scan ports
``scan_in[15:0]``, ``scan_en`` and ``scan_out[15:0]`` stand in the RTL,
with the outputs tied low, and are joined to 16 chains of at most 1,500
flip-flops after placement. Leaf clock gates take ``scan_en`` as their
test enable and the root gate takes ``scan_mode``.

14 Floorplan and derived sizes
==============================

14.1 Outline
------------

The outline is a 3:2 rectangle sized at 53% utilization of the
standard cells and macros of the synthesized netlist. With 8,730 um2 of
cells at two pending entries and 7,303 um2 of macros, the die is
217.08 x 144.72 um and the core 212.76 x 140.40 um (2.16 um margin).
Data flows from west to east.

The RTL is frozen at commit ac6cdef, and with it the outline above,
which the sign-off configuration holds as a goal. After the freeze an
RTL change needs a reason from a report, a review or a failing test.
One such change has been made: the wake unit's busy flags are
registered (section 11), because the clock tree report of run r07
showed the gate register's input missing setup by 215 ps once that
register is clocked beside the root gate. The tree stage now delays
that register's clock to the core tree's mean instead, because it
captures hit_valid and sign-off holds every port register to within 5%
of a period of the mean (run r10).

14.2 Macros, pins and grid
--------------------------

The macros are placed as follows. All macro pins lie on one vertical
edge in M4, so a pair faces its pin edges across a channel, one macro
mirrored (MY) and never turned.

=================  =====  ============================================
Macros             Count  Place
=================  =====  ============================================
Tables             4      facing pairs at the north-west and south-west
                          corners, 12 um channel
Banks 8 to 15      8      four facing pairs on the north edge of the
                          east part, 13.66 um channels, backs abutting
                          between pairs
Banks 0 to 7       8      four facing pairs on the south edge
=================  =====  ============================================

Each bank pair's engine sits in its channel. The first south pair's
channel is centred on the die, so the clock pins at the south-edge
centre open into it. Every macro has a 1.08 um keep-out for pin escape.
The link pins run on M4 along the west edge between the table pairs,
link 0 northmost, the stream pins on M4 at the middle of the east edge,
and the clock, reset, register and scan pins on M5 along the south edge
with the clock pins at the centre.

The grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
21.6 um that join M6 to M8 (both horizontal), and an M8 and M9 mesh at
21.6 um whose M9 straps are the supply pins. Each macro gets M5 straps
over its M4 supply bars. Signals route on M2 to M7.

14.3 Sizes and margins
----------------------

The sizes below follow from the rules of sections 5 and 6.

=====================  =====  =================================================
Item                   Size   Derivation
=====================  =====  =================================================
Lane FIFO              12     7 words in flight (link register and 5 lane
                              stages, and the registered ready) and 1 more
                              must fit when hit_ready is 1, so ready needs 8
                              free; 4 further entries absorb arbitration loss
Bank queue             4      two takes per clk_div2 period plus two in
                              flight; the model shows 6% full cycles at the
                              peak and no throughput gain from more
Pending entries        2      section 12.1
Beat FIFO              8      two beats per clk_div2 issue, two periods in
                              flight, and two periods of tready slack
Close delay            40     section 6.3, 30 cycles of drain at 4 entries
Clear pass             128    one bank word a clk_div2 cycle
Core reset stretch     8      two clk_div4 edges in reset
=====================  =====  =================================================

The first synthesis at the planned four pending entries gave 99,996
cells. After the timing and area changes of the RTL, two pending
entries give 72,786 synthesized and 80,353 placed cells including
5,000 taps, against a plan of about 50,000. Each further pending entry
adds about 390 cells a bank.

15 Release 1.1 ECO
==================

Release 1.1 adds the count aliases of section 8.4 as a late change to
the frozen layout of release 1.0.1 (commit 9a62381, run r18). The
release's RTL, testbench, constraints and flow scripts stay as they
are, so ``make`` still rebuilds release 1.0.1 with the stage
fingerprints of run r18, and the change is made on its final database.

15.1 Patched copy
-----------------

The RTL change and the new tests are patches in ``eco/``
(``rtl.patch``, ``tb.patch``). ``make eco1-src`` copies the release's
``rtl``, ``tb`` and ``tests`` folders to ``build/eco1/src`` and applies
them. The ECO's design description (``eco/design.json``) names the
copy's files. The release's synthesis script runs from the copy, with
a description whose paths count from there, and writes
``build/eco1/syn/hacc.v``, so the release netlist in ``build/syn`` is
never overwritten. The change adds no register, and the patched
netlist holds the same 8,981 registers as the release's.

15.2 Stages
-----------

The ECO runs as the following stages, each keyed on the content of
its inputs like the release's stages and each writing a fingerprint
to ``build/eco1/flow/fingerprints.txt``.

============  ================================================================
Stage         Work
============  ================================================================
``cones``     ``eco/cones.py`` compares the patched netlist with the release's
              final netlist. The registers whose next state the RTL change
              alters are named in ``ECO1_REGISTERS`` (the 170 count registers
              and the 32-bit read-data register). Each must have a new
              next-state function. The fan-in cone of each is copied from the
              patched netlist down to registers, ports, macro pins and any net
              whose function, buffers and drive strengths aside, already
              exists in the layout, which is then used.
``edit``      ``eco/eco1_edit.tcl`` takes the release's final database, removes
              the filler cells, creates the copied cells and nets and moves
              each changed register's D pin to its new cone. Combinational
              cells left without a load are removed, back through their
              inputs. New inputs stay on the root of the buffer tree that
              drives their net, its earliest arrival. A database net that
              feeds two or more new
              inputs, or one more than 15 um from its driver, gives them a
              buffer of its own beside that driver, since the database net
              and its driver are held. The new cells are placed with every
              start cell locked, outside the rows under the clock nets' low
              wiring (``eco/clock_keepout.py``), and repaired for slew and
              setup with every start cell and net held, with a fanout bound
              of 16 on the new nets and 60 ps of setup kept for their route
              (``ECO1_MAX_FANOUT``, ``ECO1_EDIT_SETUP_MARGIN``). The changed
              nets lose their old wires and get guides from a global route
              of the whole design; a held database net among them also
              gets the corridor of its release wiring
              (``eco/old_guides.py``), so that it is not routed round the
              held wiring at twice its length.
``route``     ``eco/eco1_route.sh`` routes the changed nets on the whole
              database (``eco/eco1_droute.tcl``), where the router may move a
              neighbouring wire to clear a marker. A stop on a pin without
              access point (DRT-1231) frees that cell's nets too, and the
              route runs again, three times at most. After extraction, setup
              at SS and hold at FF in function and at SS and FF in shift are
              repaired on the new cells, one corner and mode a session. Each
              repair session first detaches the wires of every net that it
              may change (every net that is not held), since OpenROAD's
              repair failed on the routed database with them in (section
              15.4), and attaches them again after repair to each net that
              kept its pins and cells; the extracted parasitics stay in the
              timer. The nets that repair changed are routed again the same
              way, for three rounds at most, and a round that changes no net
              keeps the last route. Each route fails on a router marker, an
              antenna violation or an unrouted net. After the last route,
              a held cell on a path below 5 ps of setup at SS, or driving
              a net over the slew limit, takes its SLVT twin of the same
              footprint (``eco/eco1_vt.tcl``, ``ECO1_VT_MARGIN``); no wire
              changes and no cell moves, and the release's hold buffers
              are left as they are.
``clock``     ``eco/eco1_clock.sh`` takes away coupling that the ECO's wires
              added to late clock wiring. At SS in shift, on the extracted
              layout, it takes every scan_clk sink that arrives more than
              76 ps after the earliest (``ECO1_CLOCK_SELECT``) and the clock
              nets on its way from the port (``eco/eco1_clock_select.tcl``).
              Against an extraction of the release's final database, each
              signal net whose coupling to one of those clock nets grew by
              more than 0.02 fF (``eco/clock_coupling.py``,
              ``ECO1_CLOCK_MIN_COUPLING``) loses its wires and is routed
              again, while a keep-out wire lies on each free track beside
              those clock nets' wires on M4 to M7 (``eco/clock_strips.py``),
              held as the fixed wiring of a net of its own for that one route
              and removed after it (``eco/eco1_clock_route.tcl``). Clock nets
              keep their wiring. The route fails on a router marker, an
              antenna violation or an unrouted net, and the SLVT swaps then
              run again on its extraction.
``final``     The release's final stage and GDS writer, run on the ECO's
              folder: fill, supply connection, netlist, GDS.
============  ================================================================

The clock trees' cells, scan chains, ports and pins are those of the
release, since no register is added. The router may move clock wires
next to a changed net, so clock insertion and skew are measured again
on the ECO layout. Holding every other net as special wiring, as first
planned, left corner-spacing violations against the held wires (run
r19), which is why the route runs on the whole database.

15.3 Sign-off
-------------

The ECO has its own sign-off configuration (``signoff/hacc_eco1.toml``,
``hacc-eco1``) with the same locked limits. Its ``[frozen]`` table
starts at the release's final database and keeps the ports, pins, pin
order, outline, clock trees and placement. The start cells that the
sweep removes are its exceptions, listed by ``make eco1-except`` from
the edit stage (``signoff/hacc_eco1_removed.toml``); the check fails on
any other removed or moved cell, and on a listed cell that stays. Its goals
bound the cells added, removed and moved and the nets rerouted. The
bounds are the cone count plus an allowance measured on a trial round,
set before the final run. A planted fault that clears an aliased count
to zero, in place of loading the increment of its cycle, must fail the
testbench. ``make signoff`` signs off release 1.0.1 and then the ECO,
and runs every own script on the ECO layout as well.

15.4 Repair on the routed database
----------------------------------

OpenROAD's ``repair_timing`` did not run on a database out of the
detailed router, which keeps no global-route guides. On the ECO's
route (run r20) and on the release's final database alike (run r21), a
cell swap stopped with a segmentation fault in the global router's
database callback (``GlobalRouter::addDirtyNet``), and a buffer
removal in its pin grid. With a global route, or the edit stage's
guides, read in first, repair stopped with RSZ-0074: the estimator
asked the router for trees of routed nets that it had not routed. A
session whose changeable nets have no wires, as in the edit stage,
repairs cleanly; that is why each repair session detaches their wires
first (section 15.2). Buffer removal stays off in the ECO's setup
repair.
