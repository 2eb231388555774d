.. ====================================================================
.. r09_eco_trial.rst  First trials of the ECO stage on a routed design
.. ====================================================================

=============================================
r09: trials of the ECO stage on a routed design
=============================================

The ECO stage (``flow/eco.tcl``) was tried on a routed design built in
a build folder of its own from the same scan-stitched placement as
r08, with the clock tree of commit 5652649 (the wake register delayed
until its input met setup) and 6 threads. Its route matched r08 within
a few picoseconds (SS setup -123.7 ps on 268 endpoints, hold -52.1 ps).

The first two trials rerouted only the nets of new and moved cells.
Both stopped in the detailed router with
``[ERROR DRT-1231] Pin u_regs.g_staging\[0\].half\[5\]$_SDFF_PP0_/D
does not have access point``, on a flip-flop whose net was not
touched. The log that names the pin is not yet written when the error
reaches the script, so the stage now destroys every signal wire after
the incremental global route and routes the whole design again on its
guides. A third trial crashed in a timing-path property after
``insert_buffer`` had changed the netlist, which the stage now avoids
by keeping pins rather than path objects.

The fourth trial ran through. It added 4 port buffers, repaired 108
slew violations with 146 buffers, inserted 3,717 hold buffers at SS and
FF together, repaired setup to +0.005 ps at its estimate, and added 45
buffer stages on scan-input hold paths. It moved 4,003 cells, and the
full detailed route ended with no violation, 28 minutes in all.

==========================  ==================  ==================
Figure                      Routed (before)     After the ECO
==========================  ==================  ==================
Setup WNS at SS, failing    -123.7 ps, 268      -57.2 ps, 48
Setup TNS at SS             -6,922 ps           -978 ps
Hold WNS at SS, failing     -52.1 ps, 68        +15.6 ps, 0
Hold WNS at FF, failing     -42.7 ps, 625       -8.3 ps, 13
Router violations           0                   0
==========================  ==================  ==================

The FF hold figures come from a session with FF alone. With SS and FF
loaded together, the divided clocks take the SS latency up to their
divider at FF as well, and the same design read -94.1 ps on 860
endpoints before and -30.6 ps on 578 after. The stage therefore
repairs hold into the divided trees about 50 ps more than needed,
which costs area only.

The setup misses left are the readout's beat registers, reached from
``u_readout.return_pair`` through a select net of 42 fF with a 240 ps
slew. Their repair had been judged on wire-load estimates for the new
cells' nets, and the full route cost 57 ps. The stage now repairs with
60 ps of setup margin and 25 ps of hold margin, which the next run
tests.
