.. ====================================================================
.. interface.rst  Ports, registers and their observable behaviour
.. ====================================================================

==================================
hacc: interface and port behaviour
==================================

1 Ports
=======

The block has four interfaces. Link ``i`` occupies
``hit_data[64*i+63:64*i]``, ``hit_valid[i]`` and ``hit_ready[i]``.

===============  ===  =====  =====  ==========  ===================================
Port             Dir  Width  Edge   Clock       Function
===============  ===  =====  =====  ==========  ===================================
hit_valid        in   4      west   clk_core    link valid
hit_data         in   256    west   clk_core    hit or marker word
hit_ready        out  4      west   clk_core    link ready, registered
m_axis_tvalid    out  1      east   clk_core    readout valid
m_axis_tready    in   1      east   clk_core    readout ready
m_axis_tdata     out  64     east   clk_core    four 16-bit counts, channel order
m_axis_tlast     out  1      east   clk_core    beat 255 of a slot
m_axis_tuser     out  3      east   clk_core    slot index
clk_core         in   1      south  -           1.0625 GHz
clk_reg          in   1      south  -           50 MHz, asynchronous
scan_clk         in   1      south  -           200 MHz, shift mode only
rst_core_n       in   1      south  async       core group reset, active low
rst_reg_n        in   1      south  async       register port reset, active low
reg_req          in   1      south  clk_reg     four-phase request
reg_we           in   1      south  clk_reg     write when 1
reg_addr         in   16     south  clk_reg     word address
reg_wdata        in   32     south  clk_reg     write data
reg_ack          out  1      south  clk_reg     four-phase acknowledge
reg_rdata        out  32     south  clk_reg     read data, valid with reg_ack
scan_mode        in   1      south  static      1 in scan shift, 0 in function
scan_en          in   1      south  scan_clk    shift enable, 0 in function
scan_in          in   16     south  scan_clk    chain inputs
scan_out         out  16     south  scan_clk    chain outputs
===============  ===  =====  =====  ==========  ===================================

2 Hit links
===========

A word is transferred on link ``i`` at a rising clk_core edge where
``hit_valid[i]`` and ``hit_ready[i]`` are both 1. The link may raise or
drop ``hit_valid`` at any edge, and may change ``hit_data`` while no
word is transferred. The block may drop ``hit_ready`` at any edge and
for any number of cycles, on each link on its own. It does so while
the link's FIFO lacks credit, while the link's word is held by the
marker rules, during a table access of its lane, one cycle before the
root gate stops, while the block is stopped, and from the first cycle
of a core reset until the clear pass has ended. It also drops
``hit_ready`` while the link has sent the start markers of two scans
beyond the block's scan, which only a core reset leaves, until the
block's scan advances. It does so from the cycle after the transfer of
the start marker that brings the link there, so one more word may be
transferred at the next edge. ``hit_ready`` never depends
combinationally on ``hit_valid``.

Every word transferred is either passed to the lane, or discarded and
counted in ``DROP_WORD``, by the rules of the specification (section
6.2). No transferred hit is lost without a count: it appears in a
histogram, in one of ``DROP_TIME``, ``DROP_CHANNEL``, ``DROP_SLOT``, or
in ``DROP_WORD``.

3 Readout stream
================

The stream follows AXI4-Stream. A beat is transferred at a rising
clk_core edge where ``m_axis_tvalid`` and ``m_axis_tready`` are 1. Once
``m_axis_tvalid`` is 1 it stays 1, with the beat unchanged, until the
beat is transferred, except that a core reset drops it. A slot is 256
beats in channel order, the last with ``m_axis_tlast``, all with
``m_axis_tuser`` equal to the slot's ring entry. Slots come out in the
order they closed. ``m_axis_tready`` may be held low for any time;
hits then continue until the ring is full, and the links are then held
by the marker rules.

4 Register port
===============

The transfer is four-phase. The controller sets ``reg_we``,
``reg_addr`` and ``reg_wdata``, then raises ``reg_req``, and holds all
four until ``reg_ack`` is 1. It then drops ``reg_req`` and waits for
``reg_ack`` to fall before the next request. ``reg_rdata`` is valid
while ``reg_ack`` is 1 after a read. The block raises ``reg_ack`` only
after the access has taken effect in the core. A write's new value is
seen by every hit that reaches the lane stage that uses it after the
acknowledge. The time from ``reg_req`` to ``reg_ack`` is at most 6
clk_reg cycles for an ordinary register, plus 256 clk_core cycles for
a table fill, while the core is out of reset.

5 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

==========================================  =================================================
Case                                        Outcome
==========================================  =================================================
Two or more hits to one bin in one cycle    Merged in the crossbar. The bin gains their
                                            number (up to 4 a cycle), as if they came apart.
Hits to different words of one bank         One word's hits proceed, the others wait at their
in one cycle                                FIFO heads (round robin). None is lost.
Table write meeting a hit on the same       The access and the hit are served one after the
lane                                        other on the table port. A hit reads the whole
                                            old word or the whole new word. The other three
                                            entries of the word keep their values.
Register write to a window or walk          The register changes in one clk_core cycle. Each
register while hits use it                  hit uses the whole old or the whole new value.
                                            Which hits see which is free, since clk_reg is
                                            asynchronous to the links.
A hit for a slot at its close               Hits sent by the rules of the specification
                                            (section 2) always find their slot open, because
                                            a slot closes only after every link's next
                                            marker has drained. A hit whose slot is no
                                            longer open counts in DROP_SLOT.
Readout clearing a word                     Reading a beat writes its word to zero. No
                                            increment reaches a slot after its close delay,
                                            and a slot is reopened only after its readout, so
                                            a reopened slot starts at zero.
Drift update between hits                   Each lane takes the drift value when it takes a
                                            marker. All hits of one link between two markers
                                            use one drift value. A DRIFT_SET write takes
                                            effect at each link's next marker.
Marker that needs a slot still in readout   The link is held. Other links go on.
A link two markers ahead of the slowest     The link is held at that marker. Other links go
                                            on, so the slowest link can reach its marker.
Core reset during a hit transfer            hit_ready is 0 from the first reset cycle, the
                                            one after the third clk_core edge from the fall
                                            of rst_core_n, so no word is transferred at an
                                            edge that resets the link registers. Words taken
                                            before are lost with the reset, with their
                                            counts.
Core reset in mid-scan                      The links' scan counts are kept. The block counts
                                            from the next scan of the link furthest behind,
                                            and a link that had already sent that scan's
                                            start marker sits out until its next one.
Core reset during a readout                 m_axis_tvalid drops in the first reset cycle, so
                                            no beat is transferred at an edge that resets
                                            the readout. The slot is not resumed. After the
                                            clear pass every bank word is zero and every
                                            slot is FREE.
Core reset during a register transfer       A request that the core sees while it is in
                                            reset is held until the clear pass ends, then
                                            served. One raised after the reset is served at
                                            once. An access that the core performed before
                                            the reset is acknowledged with its data from
                                            before it, also while the reset runs.
Core reset during a table write or fill     The request is held and performed after the
                                            clear pass from the staging word written before
                                            the reset, since neither the tables nor
                                            TBL_LO and TBL_HI are reset.
Register reset during a register transfer   The transfer ends without an acknowledge, or
                                            with one whose data are zero if it was
                                            already passing the clk_reg synchronizer
                                            (specification, section 8.1). The controller
                                            drops reg_req, ignores reg_ack until the reset
                                            ends, and starts the transfer again. If the
                                            access was a count alias read that the core
                                            had already performed, the count was cleared
                                            and the value of that read is lost.
Register reset during a table fill          The fill runs to its end. A request raised
                                            before then is acknowledged at the end without
                                            being performed, so the controller waits 256
                                            clk_core cycles after such a reset.
Alias read meeting an increment of its      The value read includes every event counted
count (release 1.1)                         before the access cycle. The increment of the
                                            access cycle becomes the new count. No event
                                            is lost or counted twice.
Core reset during an alias read             The reset clears every count. A read whose
(release 1.1)                               acknowledge flag was set before the reset
                                            returns its value. Any other is performed, or
                                            performed again, after the reset and the clear
                                            pass, and returns the events counted since the
                                            reset.
Write-clear of a count and an alias read    They are two transfers on one port and never
of it (release 1.1)                         meet. The write clears the count and loses the
                                            increment of its cycle. An alias read just
                                            after it returns the events since the clear.
Access in the first cycle after a reset     A hit is taken at the first edge at which
                                            hit_ready is 1. A request raised in the first
                                            clk_reg cycle after rst_reg_n rises is served.
==========================================  =================================================

6 Registers
===========

The register map, fields and reset values are those of the
specification (section 8.2). A read of a count register returns its
value at the access. A write to a count register clears it, and
increments in the same cycle are lost. From release 1.1 a read of a
count alias (0x0018 to 0x001C) returns the value that a read of the
count would return and clears it without losing any event, and a write
to an alias is ignored (specification, section 8.4). ``STATUS.ready``
is 0 from the first cycle of a core reset until the clear pass ends.

7 Scan
======

With ``scan_mode`` at 1, every register is clocked by ``scan_clk``.
With ``scan_en`` also at 1, each of the 16 chains shifts from
``scan_in[n]`` to ``scan_out[n]`` on each rising edge of ``scan_clk``.
The chains invert, since the scan flip-flop has only an inverted
output, so the bits arrive at ``scan_out`` inverted after an odd number
of stages. The chain lengths and order are given with the scan-inserted
netlist.
