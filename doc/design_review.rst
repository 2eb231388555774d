.. ====================================================================
.. design_review.rst  Faults found in the block plan and their fixes
.. ====================================================================

=========================
hacc: design review table
=========================

1 Findings
==========

The plan was reviewed before design work by working concrete cases
through it. Each row below gives the failing case, its severity, the
fix taken into the specification and the test or run that covers it.
Test names are bench runs (``test=...``) of the top-level testbench or
targets of the project's own scripts. A run name says which sign-off
run last ran the test and passed it.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A bank took one queue entry per clk_div2 cycle, the same as its
       commit rate. With the peak on two banks each needs 0.6 entries
       per clk_core cycle, and throughput stayed under 3 hits per cycle
       whatever the number of pending entries.
     - high
     - Each bank takes up to two queue entries per clk_div2 cycle and
       merges both into its pending entries (spec 5.2).
     - ``python3 model/sweep.py`` (peak on a four-channel boundary and
       in one word); ``test=workload`` with the peak on a boundary, in
       the sign-off bench of run r18
   * - R2
     - A hit tagged s+1 that the correction moves into slot s arrives
       after its own link's marker for s, so dropping hits for s from
       that marker on loses it.
     - high
     - A slot closes only after every link's marker for s+1 has
       drained (spec 6.3). Up to four slots are open.
     - ``test=slots`` (hits into tag-1 and tag+1, staggered markers),
       run r18
   * - R3
     - hit_ready stayed 1 when the root gate closed, so a hit offered at
       the next edge was lost on every wake. The gate could also close
       with a close timer or queue active.
     - high
     - hit_ready falls one gated edge before the gate closes, and the
       idle condition covers every queue, timer and readout (spec 11).
     - ``test=idle`` (every cycle offset around stop and wake, last
       slot read out after the links stop), run r18
   * - R4
     - The bank RAMs have no reset, so after a core reset new hits add
       to old counts and an interrupted readout leaves words behind.
     - high
     - A clear pass writes zero to every bank word after each core
       reset, with hit_ready low until it ends (spec 10).
     - ``test=reset_core`` (mid-traffic and mid-readout, every slot
       read back); gate-level runs start from random memory, run r18
   * - R5
     - A core-side phase counter and the divider left reset in a
       relation that depended on the reset length or scan contents.
     - high
     - Core logic takes the phase from the divider's own counter,
       cleared in the first reset cycle (spec 9.1, 10).
     - ``test=reset_both`` (odd and even lengths, random start state),
       run r18
   * - R6
     - A core reset during a register read cleared the acknowledge flag
       and read data while the acknowledge was in its synchronizer.
     - high
     - Handshake registers sit on the free-running clock under the
       register reset only. A request waits for the core (spec 8.1).
     - ``test=reset_port`` (core reset in each cycle of a read and a
       write, register reset alone in each cycle of a transfer), run
       r18
   * - R7
     - A one-entry table write overwrote the other three entries of the
       word, since the table has no write mask.
     - medium
     - Whole-word writes from a staging register (spec 8.3).
     - ``test=tables`` (words written during traffic, read back, all
       four columns checked), run r18
   * - R8
     - The divided path to the far banks exceeded its insertion limit
       and the clk_core to clk_div2 skew at the far queues was 169 ps.
     - high
     - SLVT root structure, tree buffers and leaf gates, no leaf gate
       on bank RAM clocks, which hang one level above the leaf buffers,
       clk_core delayed at the crossing endpoints to 35 ps under its
       insertion limit (spec 9.3).
     - ``make clock_report`` on the routed design, run r18: at SS
       clk_core insertion 336.4 ps (limit 350), clk_div2 360.8 ps
       (420), crossing path skew 55.0 ps (80), scan_clk skew in shift
       79.1 ps (80); every target met at SS, TT and FF
   * - R9
     - A hit offered at an idle block is taken two cycles late, leaving
       one spare stage in the latency budget.
     - medium
     - Latency counts from the first cycle hit_valid is offered, and
       the table carries two wake cycles (spec 12).
     - ``make latency`` (from an awake block and from idle, on the RTL
       and the final netlist), run r18

2 Cases of the second review
============================

These cases were found by reading the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last slot of a scan waited for a marker that never came, so
       the block went idle with it unread.
     - high
     - An end flag in the marker word. Once all four links have ended,
       every open slot closes in order after the close delay (spec 2,
       6.3).
     - ``test=slots`` (end of scan) and ``test=idle``, run r18
   * - S2
     - A link two markers ahead of another needed a fifth open slot.
       Holding all links instead would deadlock the slowest one.
     - high
     - Only the link whose marker would need a slot beyond the
       slowest link's reach, or a slot not yet free, is held (spec
       6.2).
     - ``test=slots`` (link running two ahead), run r18
   * - S3
     - A core reset in mid-scan lost the links' marker positions, so a
       slot never closed and the ring stalled. After the reset the tags
       cannot tell which scan a link's words belong to, since they wrap
       and a scan may run any number of markers.
     - high
     - Each link counts the start markers that it transfers, and a core
       reset alone keeps the counts. After a core reset the block counts
       from the next scan of the link furthest behind. A link that had
       already sent that scan's start marker is lost: it counts as
       ended and sits out until its next start marker (spec 6.2).
     - ``test=reset_core`` (the old scan's words go on after the reset
       and are discarded until the start markers),
       ``test=reset_turn_late`` and ``test=reset_turn_early`` (a core
       reset at the turn of two scans), ``test=reset_next_scan`` (the
       next scan's start tag anywhere from the old scan's),
       ``test=long_scan`` (a scan of 200 markers and a start marker
       held over the reset), run r25
   * - S4
     - With the zero-loss sums taken after drift subtraction, a
       unit-gain tracker settled at half the true drift.
     - medium
     - The window test and sums use the channel before the drift is
       subtracted, and the drift is the filtered centroid minus a
       reference (spec 3.4, 7).
     - ``test=drift`` (tracking on, known peak offset), run r18;
       ``python3 model/test_model.py``

3 Release 1.1 review
====================

The release 1.1 change (read-and-clear count aliases, made as an ECO on
the layout of release 1.0.1) was reviewed twice by reviewers who had no
part in it: the plan first (E1 to E3), then the specification change
and the ECO scripts before the final layout run (E4 to E10). E6 and E7
are faults of the release 1.0.1 register port that the second review
found by simulation. The port is outside the late change, whose scope
is the counters and the read-data register, so both are stated in the
specification and not designed out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An alias read executes and clears the count, then ``rst_reg_n``
       alone cuts the transfer before ``reg_ack``. The repeated read
       returns only the events since the clear, so the reads and the
       count left fall short by the first read's value.
     - high
     - The loss is stated (spec 8.1, 8.4, interface 5). Keeping the
       value would need a new flip-flop.
     - ``test=alias`` (register reset in each cycle of an alias read
       under traffic, exactly the stated loss)
   * - E2
     - Run as the release runs it, the synthesis script reads the
       project's design description, so the "patched" netlist is the
       release's and overwrites ``build/syn/hacc.v``.
     - medium
     - The release script runs from the patched copy in
       ``build/eco1/src`` with its own description and writes to
       ``build/eco1/syn`` (spec 15.1).
     - ``equiv`` and ``rtl`` of ``hacc-eco1`` in ``make signoff``;
       ``make release-fingerprints`` (release stages equal to run r18;
       in run r22 all 19 layout stages were, and the views stage was
       not, by the order of two pairs of macro derates in the mode
       SDCs; since release 1.1.1 the views write them in a fixed order,
       and in run r23 all 20 stages were equal to the record)
   * - E3
     - Bounds on rerouted nets and added cells taken from the cone count
       alone fail a correct ECO: the router moves neighbouring nets and
       clock trunks, and a moved trunk shifts clk_core insertion, which
       had 13.6 ps left.
     - medium
     - Changed nets were routed with every other net held; that left
       corner-spacing violations against the held wiring (run r19), so
       they are routed on the whole database, held nets that gain loads
       along the corridor of their release wiring (run r21), and the
       clock report measures insertion and skew on the ECO layout (spec
       15.2, 15.3). Bounds are the cone count plus an allowance from the
       trial rounds. Run r21's new wiring beside the clock trees took
       scan_clk skew over its limit, so a clock stage routes the nets
       that added coupling to the latest sinks' clock nets again, off
       the tracks beside them (run r22).
     - ``frozen`` and ``goals`` of ``hacc-eco1``; ``make eco1-own``
       (clock report on the ECO layout, met in run r22)
   * - E4
     - The ECO's bench was the release's, which never reads 0x0018 to
       0x001C, so no alias behaviour was tested and the planted fault
       could not fail it.
     - high
     - The alias tests are in ``eco/tb.patch``, which ``make eco1-src``
       requires.
     - ``test=alias``; ``faults`` of ``hacc-eco1``
       (``alias_clear_zero``), both passed in the sign-off of the r19
       trial layout
   * - E5
     - The sweep removes start cells, and ``frozen`` placement fails on
       any removed start cell that is not listed.
     - high
     - ``make eco1-except`` lists the removed cells from the edit stage
       as exceptions (spec 15.3).
     - ``frozen`` of ``hacc-eco1``
   * - E6
     - ``rst_reg_n`` falls while an acknowledge is passing the clk_reg
       synchronizer. The port side clears ``read_hold`` at once, and
       ``reg_ack`` rises with zero data before the clk_reg side is
       reset.
     - medium
     - Stated (spec 8.1, interface 5): the controller drops
       ``reg_req`` at the reset and ignores ``reg_ack`` until it ends.
     - ``test=alias`` and ``test=reset_port`` (controller as stated);
       the acknowledge with zero data itself is not tested
   * - E7
     - ``rst_reg_n`` cuts a table fill, which runs on. A request raised
       before the fill ends is acknowledged without being performed,
       and an alias read then returns the previous read's data, counted
       twice.
     - medium
     - Stated (spec 8.1, interface 5): after such a reset the controller
       waits 256 clk_core cycles.
     - not tested
   * - E8
     - ``hacc-eco1`` had no bounds on the ECO's size, E1 to E3 were not
       in this table, and nothing compared the release's fingerprints
       with run r18's.
     - medium
     - Goals from the trial round; this table;
       ``make release-fingerprints`` in ``make signoff``.
     - ``goals`` of ``hacc-eco1``; ``make release-fingerprints``
   * - E9
     - The route stage counted antenna violations and never failed, so
       an antenna or an unrouted net would first show at sign-off.
     - low
     - The stage fails on any antenna violation or unrouted net
       (spec 15.2).
     - ``eco/eco1_droute.tcl`` in each route round and
       ``eco/eco1_clock_route.tcl`` in the clock stage (0 markers, 0
       antenna nets and 0 open nets in every route of runs r20 to r22)
   * - E10
     - Which interval an alias read that meets a core reset belongs to
       could not be told from the specification.
     - low
     - Stated (spec 8.4): the sum is taken from the first alias read
       performed wholly after the reset.
     - ``test=alias`` (core reset in each cycle of an alias read)

4 Changes after the plan
========================

The divided clocks are taken from clock gates on the gated core clock,
enabled by the divider counter, in place of the counter's own bit. A
register-driven divided clock gives rising edges one clock-to-output
after clk_core. In a zero-delay simulation of the RTL or of the netlist
the divided registers would then sample clk_core data after its
update, while the balanced silicon samples it before, so simulation
could not show the crossing's real behaviour. The gate form also
removes the divider's clock-to-output from the divided trees, which
helps finding R8. The bypass muxes and the generated clocks on their
outputs are unchanged.

A bank takes a queue entry only when a pending entry is sure to be free
for it whatever its word, so the take compares no address. Comparing
the queue heads with the pending entries inside the crossing's single
clk_core period missed timing by 226 ps at SS. The cost is that one
link alternating between two words of one bank runs at about half rate
with two pending entries (``test=banks`` holds it to that). The
workload still sustains 3.47 hits per cycle, and the cycle model,
which follows the same rule, gives 3.49.

PENDING_ENTRIES is 2 in place of the planned 4. At 4 the first
synthesis gave 99,996 cells against a placed plan of about 50,000, and
the cycle model gives more than 3.0 hits per cycle at 2 in every case
of the sweep (specification, section 12.1).
