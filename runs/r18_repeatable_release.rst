.. ====================================================================
.. r18_repeatable_release.rst  Two fresh clones built alike: release 1.0.1
.. ====================================================================

=====================================================
r18: two fresh clones built alike, and release 1.0.1
=====================================================

r18 is two fresh clones of 2895b7d, A and B, each with ``build/``
linked to an empty folder, built by ``make signoff`` side by side at
the default 8 threads on one machine (15 cores, 48 GB), with the fixes
of run r17: crossing pins in name order, no ``optimize_mirroring`` in
the tree stage, and ``setarch -R`` on every OpenROAD session. A ran
from synthesis to GDS in 76 minutes (06:06 to 07:22 by its logs), and
B alongside it.

1 Fingerprints
==============

The two records (``build/flow/fingerprints.txt``) are the same, line
for line, at all 20 stages (``diff`` printed nothing):

==============  ====================================================================
Stage           SHA-256, A and B alike
==============  ====================================================================
synth           7573bdb4949df3629b8046b401b2dc8fe31a4674b91e3cfb2e71167225e79f84
floorplan       6284a4351dcd7472212488e03d9661ae717b6bd8c92d1a5f276d5410cf6df7de
place           23c65ac13e151ec4d85884377af0e6bd782931e0250a23c25629c413dc05076b
scan            40f1975a6a64beb1c0f308a91556905c02ecb094552bd377b53b4d594989cb3b
cts_tree        1a6ea9de1071358204db066e5f2c8b005bba37cd5db20fe2ec03a1a87ffed475
cts_ff_func     6a00912b0687ca5022b10b12ea6373c5503f3a9ff467504de0102a518a5373d6
cts_ss_shift    1d1438828908d37265dd7a63d99247b7e2c2eb32ae239a105778c82d7a8b3069
cts_ff_shift    e133a0936f745b4fda47f0aaf59f55092349d64af938a44da1e6ec4b13570fa0
grt             d27f3884c04c07571df055e5dd60e472f5f452adfba8f2758482fd1bd87bb253
route           f41e123d9591639cc3fa479cda051a7e6d878403968cbaaf5e3972a7c09edafa
route_spef      841483c277c65d70786bddf8d7b7c3a0537161f23d4afe377086ac1905180f71
eco_ss          ed3c0528733947eddb5bc40892bdfb7590430c9a8e2514cea3a37296fe381a62
eco_ff_func     11f56b45cf254c8a65c66442a3ab8ecd11e6d7770dae36acd238687a23cc2394
eco_ss_shift    11f56b45cf254c8a65c66442a3ab8ecd11e6d7770dae36acd238687a23cc2394
eco_ff_shift    91ecfac7aa748f305d33d62cabe1cef7a2b92c51b5e17ddfbb269bdd8e30eb1a
eco             3d7e2d78ea319e7cd0cb4a101a660cd90122d1140d7a283fbd551d2fa944569b
eco_spef        d32783ad1164d5e9f879185eeb4d4fa3c8ecd2e6c112064916092af49472af5d
6_final         112d31c4aa9ce546e70d594dbe85b5b7269d09a285569b9091d367176818e810
gds             f3721ade148dfb32b42bcb49ad65362394c0b4e61b517009c04b2adcbc139f97
views           be08716989a66326ad8f12dc8a31095d393494faed1d65cdbecda7b00aa436f1
==============  ====================================================================

The ECO ran two rounds; a record keeps a stage's last result, and the
logs of both clones give the same first-round fingerprints as well.
In the second round the shift session at SS changed nothing, so
``eco_ss_shift`` equals ``eco_ff_func``. Synthesis, floorplan,
placement and scan stitching are also those of r15 (run r17, section
3). The router's violation counts by iteration were the same in both:
19,537, 2,843, 1,981, 55, 6, 6, 0.

2 Timing through the stages
===========================

SS setup and hold in ps, failing endpoints in brackets, the same in A
and B:

============================  ===============  ===============
Point                         Setup WNS        Hold WNS
============================  ===============  ===============
Tree, before repair           -285.8 (1,288)   -166.1 (569)
Tree, repaired                +20.1 (0)        -43.4 (7)
Global route                  -47.8 (69)       +6.3 (0)
Global route, round 1         +15.3 (0)        +11.9 (0)
Routed, extracted             -43.1 (13)       -6.5 (1)
ECO round 1, extracted        -5.2 (1)         +21.2 (0)
ECO round 2, extracted        +13.8 (0)        +21.3 (0)
============================  ===============  ===============

Without mirroring after the tree, the global route started 32 ps worse
than r15's (-15.6 ps on 8 endpoints) and needed one repair round, not
two. The routed design read 12 ps worse than r15's, and the ECO took
two rounds: 896 cells changed in the first (144 of them the register
port's delay stages, 619 hold changes at FF in func) and 66 in the
second, each routed again with no router violation and no DRT-1231
stop.

3 Clock trees and own scripts
=============================

The own clock report on ``eco.odb`` met every target at every corner
and in both modes:

===============================  =========  =========  ======
Figure at SS                     r16        r18        Limit
===============================  =========  =========  ======
clk_core insertion, max          337.2      336.4      350
clk_core skew                    54.1       54.4       80
clk_div2 insertion, max          362.9      360.8      420
clk_div2 skew                    30.4       30.3       80
crossing path skew               54.9       55.0       80
scan_clk skew in shift           78.9       79.1       80
===============================  =========  =========  ======

At FF the crossing skew was 42.3 ps and at TT 46.2 ps; scan_clk skew in
shift 67.2 ps at FF and 70.8 ps at TT.

The scan flush (16 chains, 8,981 flip-flops), the four-state reset
run (800 clk_core edges), SLVT share (4.40%), utilization (61.00%),
latency (15 cycles awake and 16 from idle, on the RTL and on the final
netlist), close delay (40 cycles, both) and the idle power ratio
(0.609 mW against 24.171 mW, 2.52%, standard cells at TT, extracted)
passed in A.

4 Views and sign-off
====================

``make views`` wrote the same views in A and B (the ``views``
fingerprint). The first ``make signoff`` of each clone ran its
sign-off against the views of release 1.0 then in ``views/``, so
``rebuilt`` failed there as it must (1 of 5: the pin order was
unchanged, the LEF and the Liberty models were not; up to 1,101 Liberty
entries apart). Those steps were stopped, and the LEF, the three
Liberty models and the pin order of A were committed (8c1a6c1); they
equal B's byte for byte.

Both clones were then taken to 8c1a6c1 by ``git pull``, which changed
no file that a stage reads, and ``make signoff`` ran again in each. It
rebuilt no stage (every stage key was unchanged), and ran the own
scripts, the views and the whole sign-off again.

The run passed every check in both clones:

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 463 s
    SIGNOFF PASS hacc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Their figures, the same in A and B:

===============================  ==============  ==============
Figure                           r16             r18
===============================  ==============  ==============
Setup slack, worst (SS, func)    +5.7 ps         +13.8 ps
Hold slack, worst (FF, shift)    +1.7 ps         +6.8 ps
Cells in the final database      84,363          84,255
Cell area                        10,784 um2      10,775 um2
Utilization                      61.03%          61.00%
Wire                             597,701 um      597,895 um
Vias                             888,941         888,129
Power at TT, bench workload      91.05 mW        91.03 mW
IR drop, VDD / VSS               2.24% / 2.15%   2.24% / 2.15%
Port skew, worst (SS)            24.0 ps         27.7 ps
Port skew, scan_clk in shift     37.6 ps         38.1 ps
Lines and branches covered       99.6%, 98.3%    the same
Mutants caught                   29 of 30,       the same
                                 20 of 20
===============================  ==============  ==============

In A the flow took 76 minutes to GDS and the own scripts and views 26
more (07:22 to 07:48 by its logs); the second ``make signoff``, which
rebuilt no stage, took 32 minutes (07:53 to 08:25), the clones running
side by side. ``.ci/run`` on a fresh clone of c14aa03
with an empty HOME passed in 818 s while the clones were in their own
scripts.

Committed with this record: the views of A (8c1a6c1), the layout
picture drawn from A's final database, and ``runs/signoff.csv`` as the
sign-off run of A wrote it.

5 Release 1.0.1
===============

The views, the record of figures and these documents were committed as
9a62381, the release commit, and both clones were taken to it by ``git
pull``. ``signoff run signoff/hacc.toml -j 8 --release`` on each then
compared the run's figures with ``runs/signoff.csv`` as well:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hacc: 30 passed; not applicable: frozen, antenna, levels, faults

The clones A and B are of 2895b7d, not of 9a62381; the commits between
them add only the views, the layout picture, ``runs/signoff.csv``, run
records and documents, which no stage reads, so no stage key changed
and no stage ran again. A third fresh clone, C, of 9a62381 itself
was then started with ``make signoff`` (section 6).

6 A fresh clone of the release commit
=====================================

C is a fresh clone of 9a62381 with ``build/`` linked to an empty
folder, built by ``make signoff`` at the default 8 threads from 08:29
to 10:27, beside the release runs of A and B and a CI run until about
09:07 and alone after that. Its fingerprint
record equals A's at all 20 stages (``diff`` printed nothing), its own
scripts all passed with the figures of A (clock report, scan flush,
four-state reset, SLVT share, utilization, latency, close delay, idle
power ratio), and its sign-off, with the views of the release commit
in ``views/``, ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    SIGNOFF PASS hacc: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` wrote ``runs/signoff.csv`` again with the committed
values (``git diff`` in C was empty). So ``make signoff`` from a fresh
clone of the release commit gives the released layout and views and
SIGNOFF PASS.
