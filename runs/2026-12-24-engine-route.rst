=====================================================
2026-12-24: tf_engine clock tree, routing and GDS
=====================================================

The engine was taken from its global-route database (netlist with the read
stage, 78,503 cells) through clock tree, repair, detailed routing, fill and
GDS on eight threads. Timing is the slow corner with the func SDC, 5%
derates and the extracted wires of the router.

Cause and fix
=============

After the first tree the worst paths ran from the store SRAMs' read data
into their capture flops, at about -0.18 ns. The two-port macro's
clock-to-output of 5.59 ns leaves no room for a macro clock that arrives
later than its capture flops, which sit behind clock gates. The tree
builder's useful-skew option changed nothing, so the clock-tree stage moves
each store port's clock pins (functional and BIST clock together) two levels
up the tree, or three or four where the fanout limit of 8 blocks that. Hold
repair, with a margin of 0.1 ns into the SRAMs, makes up the difference.

Results
=======

The figures of each stage are given in the following table.

=======  ========  ========  ===========  ======  ========  ==============  ===========
Stage    WNS (ns)  TNS (ns)  Hold (ns)    DRC     Antennas  Flop latency    Store clock
                                                            (ns)            (ns)
=======  ========  ========  ===========  ======  ========  ==============  ===========
groute   +0.013    0         --           --      --        --              --
cts      +0.107    0         +0.102       --      --        1.411-1.798     0.801
route    +0.155    0         +0.217       0       0         1.274-1.617     0.651
final    +0.155    0         +0.217       0       0         1.274-1.617     0.651
=======  ========  ========  ===========  ======  ========  ==============  ===========

Latencies include the derates; the tree builder's own figure without them
is 1.447 to 1.634 ns. The router added 143 jumpers and one diode for
antennas. A partial sign-off run on ``final.def`` passed the checks it ran::

    PASS  placement    3 of 3 items passed, 35 s
    PASS  antenna      1 of 1 items passed, 141 s
    PASS  electrical   28 of 28 items passed, 377 s
    PASS  slack        60 of 60 items passed, 379 s
    PASS  clocks       15 of 15 items passed, 573 s
    PASS  routing      6 of 6 items passed, 1146 s

Sign-off read setup +0.173 ns and hold +0.071 ns, the worst at the fast
corner in all three modes, a mean clock latency of 1.545 ns at the slow
corner, clock skew 0.160 ns and clock slew 71 ps.

Not run or unchecked
====================

The DRC and LVS decks on ``final.gds``, power, drop, the equivalence and RTL
checks on the final netlist, gate-level simulation and a whole sign-off run
were not run. Hold is repaired at the slow corner only, and the fast corner
keeps 0.071 ns. The hand-moved store clocks depend on the tree's buffer
names. The final stage's summary counts fill cells as logic (utilization
1.000); the routed cell area is 1.536 mm2.
