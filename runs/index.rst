.. ====================================================================
.. index.rst  Run table of the hacc block
.. ====================================================================

=========
hacc runs
=========

Each run below was made from the commit it names. Slack is setup slack
at SS with 5% derates and the specification's uncertainty, in ps. Until
the clock tree is built the clocks are ideal, and hold is read only from
the tree on. Overflow is the global router's total, DRC the router's
violation count, and area the standard-cell area without macros.

=====  ============================  =========  =======  ========  =====  ========  ===  ==========
Run    Stage reached                 Commit     WNS      TNS       Hold   Overflow  DRC  Area um2
=====  ============================  =========  =======  ========  =====  ========  ===  ==========
r01    synthesis, PENDING_ENTRIES 4  349e36b    -226     -559,813  +9     -         -    11,661
r02    placement, RTL in rework      (none)     -27.3    -197      -      0         -    9,939
r03    placement, PENDING_ENTRIES 2  362bb24    +16.0    0         -      0         -    9,964
r04    clock tree, frozen RTL        ac6cdef    -129.6   -6,916    -183   -         -    -
r05    route and GDS, frozen RTL     136595b    -139.1   -9,290    -164   0         0    10,723
r06    sign-off of r05               7ac940b    -139.1   -         -190   0         0    10,723
r07    clock tree trials, r04 input  (none)     -215.2   -         -91    -         -    -
r08    make signoff, clean checkout  0414f91    -118.0   -6,940    -52    0         0    10,682
r09    ECO stage trials              (none)     -57.2    -978      -8     -         0    -
r10    ECO stage and sign-off        05ef521    -1.8     -3        -21    0         0    11,726
r11    wire model against r10        (none)     -101.4   -7,242    -      -         -    -
r12    make signoff, clean checkout  9e66e16    -18.7    -125      -18    0         0    10,785
r13    make signoff, clean checkout  05dcd95    -0.5     -1        -13    0         0    10,805
r14    make signoff, stopped in CTS  f9c4210    -        -         -      -         -    -
r15    make signoff, clean checkout  17d4b01    +6.8     0         -13    0         0    10,773
r16    r15 build with 3ba1c22's ECO  3ba1c22    +5.7     0         +1.7   0         0    10,784
r17    repeatability search          (none)     -        -         -      -         -    -
r18    two fresh clones, alike       2895b7d    +13.8    0         +6.8   0         0    10,775
r19    release 1.1 ECO trial         ad8cb6f    -161.2   -2,898    +24.3  -         5    -
r20    release 1.1 ECO, route 1      8a817e2    -141.5   -1,586    +22.3  -         0    -
r21    release 1.1 ECO and sign-off  bd4a014    +9.4     0         +4.0   -         0    10,891
r22    fresh clone; ECO clock stage  643fed4    +10.9    0         +5.7   -         0    10,891
r23    fresh clone, make signoff     db091a8    +10.9    0         +5.7   -         0    10,891
r24    release 1.2, new layout       3b7f6a3    +17.2    0         +9.6   0         0    10,779
r25    release 1.3, new layout       efb4dcd    +2.5     0         -9.5   0         0    -
r26    release 1.3.1, ECO on r25     a0ea187    +17.0    0         +9.7   -         0    10,748
=====  ============================  =========  =======  ========  =====  ========  ===  ==========

Records of the runs that decided something:

- ``r01_first_synthesis.rst``: the first synthesis at full size, which
  set PENDING_ENTRIES and sent the bank crossing back to the RTL.
- ``r02_first_placement.rst``: the first placement, which moved the
  core reset into each bank.
- ``r03_placement.rst``: placement of the reworked RTL, the trial
  netlist of the first milestone.
- ``r04_clock_tree.rst``: the first clock tree of the frozen RTL,
  which showed what the tree must still balance.
- ``r05_first_route.rst``: the first routed design and GDS.
- ``r06_signoff.rst``: the whole sign-off run on r05, with every miss.
- ``r07_clock_tree_balance.rst``: trials of the tree stage that balance
  it, and the RTL change they call for.
- ``r08_clean_signoff.rst``: the first ``make signoff`` from a clean
  checkout, with the balanced tree.
- ``r09_eco_trial.rst``: trials of the ECO stage on a routed design.
- ``r10_eco_signoff.rst``: the r08 build taken through the tree, routing
  and ECO stages of 05ef521, and its whole sign-off run.
- ``r11_wire_model.rst``: the placement estimate against extraction at
  SS, and the fitted signal wire model.
- ``r12_clean_signoff.rst``: the reworked tree, global-route repair,
  single-corner hold sessions and ECO route, from a clean checkout.
- ``r13_wire_model_signoff.rst``: the same with the fitted wire model.
  r14 stopped in its first hold session on a missing variable (fixed in
  47fdf69) and was started again as r15.
- ``r15_closure_signoff.rst``: the closure flow from a clean checkout,
  every clock target and func timing met, and the shift-mode hold
  misses left on the register port's inputs.
- ``r16_release_signoff.rst``: the register port hold ECO on the r15
  build, and SIGNOFF PASS of the release commit on its layout.
- ``r17_repeatability.rst``: why a clean checkout of release 1.0 did
  not rebuild r16: the detailed route run twice from one input, and two
  pairs of fresh clones compared stage by stage, which found the clock
  tree stage's order taken from Tcl handles and from OpenROAD's
  address-ordered mirroring.
- ``r18_repeatable_release.rst``: two fresh clones of 2895b7d with the
  same fingerprint at every stage, their SIGNOFF PASS with the views
  of that build, and release 1.0.1.
- ``r19_eco1_aliases.rst``: release 1.1's count aliases as an ECO on
  the release 1.0.1 database: the cone copy, the held-net route trials
  and the sign-off of the trial layout, check by check.
- ``r20_eco1_route.rst``: the same ECO with buffers beside far drivers
  and the route on the whole database, free of markers, and the crash
  of its first repair session.
- ``r21_eco1_closure.rst``: why OpenROAD's repair crashed on the routed
  ECO database, the edit stage's changes judged at the route, and the
  ECO built by ``make eco1`` at bd4a014: SIGNOFF PASS of ``hacc-eco1``,
  the own scripts with scan_clk skew missed by 0.3 ps, and a fresh
  clone with the same fingerprint at all 26 ECO stages.
- ``r22_eco1_clock.rst``: release 1.0.1 rebuilt and signed off in a
  fresh clone (19 of 20 stages as in r18, the views not), and the ECO's
  clock stage, which took scan_clk skew from 80.3 to 75.5 ps: SIGNOFF
  PASS of ``hacc-eco1`` with every own script passing, and a clone with
  the same fingerprint at all 30 ECO stages.
- ``r23_release_1_1_1.rst``: release 1.1.1: where the views' order can
  vary, the views' SDC lines in a fixed order with three builds each of
  the release and ECO views alike, and one ``make signoff`` of db091a8
  in a fresh clone, exit 0 in 4 h 18 min with SIGNOFF PASS of ``hacc``
  and ``hacc-eco1`` and every stage's fingerprint as recorded.
- ``r24_release_1_2.rst``: release 1.2: the core reset, staging word,
  port handshake and STATUS.idle repairs as patches on release 1.1's
  copy, shift constraints that time every register, the throughput
  measured with slots closing (2.06 hits per cycle, missed), and a new
  layout that a fresh clone built with the same fingerprint at every
  stage; SIGNOFF OPEN with the throughput goal and the scan_mode port
  buffer listed.
- ``r25_release_1_3.rst``: release 1.3: scan counts in place of
  release 1.2's tag rule for links after a core reset, with two tests
  that fail on release 1.2, and a port buffer on ``scan_mode``; a new
  layout whose sign-off leaves the throughput goal open and whose
  clk_core insertion misses its limit by 0.4 ps.
- ``r26_release_1_3_1.rst``: release 1.3.1: the ECO checks hold in
  every hold session on its own extraction, makes the late clk_core
  crossing stages stronger, and the timing models' groups are sorted;
  two testbench checks (scan hold, STATUS.idle); throughput at two and
  eight pending entries over 64 seeds; a sign-off that fails only
  ``record``, on two figures recorded for release 1.2's layout, with
  the throughput goal open.
