.. ====================================================================
.. r11_wire_model.rst  Placement estimate against extraction at SS
.. ====================================================================

=================================================
r11: placement estimate against extraction at SS
=================================================

Run r10 met setup at SS by 3.7 ps after the clock-tree stage's repair,
which works on placement estimates, and then read -90.2 ps at global
route and -101.4 ps once routed and extracted. The ECO had to close
that gap, which is why it carried a 60 ps setup margin. r11 times the
routed r10 database (before its ECO) at SS twice, once with the flow's
placement estimate and once with its extracted SPEF, which sign-off's
extraction matches. No layout was built.

The endpoint set was the 200 worst setup endpoints with the SPEF and
300 register data pins and outputs drawn at random. For each endpoint
the worst path was timed in both sessions. The spread is slack with
the SPEF minus slack with the estimate, so a negative value means the
estimate is optimistic.

The kit's signal wire model is 32.3 ohm/um and 0.173 fF/um of Steiner
length. Over the 83,402 signal nets, extraction gave 101,709 fF of wire
capacitance against 93,682 fF estimated (1.086 times). Half of the
difference is detour (routes run 1.04 times their Steiner length, 1.07
to 1.08 above 20 um) and half is coupling per routed um. Nets under
2 um are overestimated and nets of 20 to 200 um are underestimated by
12 to 18%, so the worst paths, made of long nets of fanout 8 to 10,
lose most. On them the extra delay lies in the driving cells, because
the extracted resistance of long nets (30 to 36 ohm/um) is close to the
model. Half of the extracted resistance is vias, which the estimate has
no term for. The clock model (M5) matched extraction within 7%.

The signal model was fitted to the extracted total capacitance and the
load-weighted resistance, 42.5 ohm/um and 0.188 fF/um, and set in the
flow's common layer settings for every stage.

The table below gives the spread before and after, on the same paths.

=======================  =========  ===========  ===========  ==========
Wire model               Paths      Mean ps      Std dev ps   Worst ps
=======================  =========  ===========  ===========  ==========
Kit, 32.3 / 0.173        200 worst  -82.6        24.7         -177.6
Kit, 32.3 / 0.173        300 drawn  -1.7         17.9         -127.5
Fitted, 42.5 / 0.188     200 worst  -36.2        36.0         -135.9
Fitted, 42.5 / 0.188     300 drawn  +11.0        27.6         +232.1
=======================  =========  ===========  ===========  ==========

Over the whole design at SS the estimate now reads WNS -56.0 ps and TNS
-7,398 ps against -101.4 ps and -7,242 ps extracted, where the kit's
model read +12.4 ps and 0 ps. A single per-um value cannot remove the
net-to-net spread (a standard deviation of 39 ps), so the flow also
repairs setup and hold on global-route parasitics ahead of detailed
routing. Not run in r11: the global-route estimate against the SPEF,
the FF and TT corners, and hold.
