============================================================
2026-12-25: the top's drop, fed from both ends of the straps
============================================================

Cause
=====

The third whole sign-off run of the top read 1.166% (VDD) and 1.201% (VSS)
of drop against the top's share of 1.1%, with the worst nodes at engines 0
and 3, the two engines of the south row. The currents that the sign-off's
solver wrote for that run show why. On every TopMetal2 strap over the west
column the south half of engine 0 carries no current at all, while the
strap over engine 1 carries about 2.1 mA north of engine 0's centre and
4.5 mA north of engine 1's, so the south row drew its whole current from the
north taps, across both engine rows. The following lines are from the
current file of that run (strap at x = 1136.46 um, current in mA).

======  =====  =====  =====  =====  =====  =====
y (um)    600   1160   1600   2500   3030   3500
======  =====  =====  =====  =====  =====  =====
mA       0.00   1.93   2.07   2.07   4.51   4.53
======  =====  =====  =====  =====  =====  =====

The metal is continuous: each 16 um TopMetal2 strap runs from the south
strip over both engines, and in the south strip a TopMetal1 piece beneath it
joins it through a 7 x 20 array of TopVia2 cuts. The solver puts a node on
every third cut row of such an array, and it joins the array to the chain of
nodes that it builds along the strap over the engine only where a node of
the array lies close to the chain's first node. The array's last node row
lay 7.2 um below it, and no link was made. In the north strip the chain runs
on through the array, which is why the north row was fed.

Trials
======

Variants of the routed database were analysed with the sign-off's solver in
a scratch session, each engine drawing its 88.9 mW and the other cells
their default activity, so only the engines' nodes are compared. The
following table gives the drop at engine 0's node, in mV.

=============================================================  =====  =====
Variant                                                        VDD    VSS
=============================================================  =====  =====
layout of the third sign-off run                                15.4   16.0
TopMetal2 patch over the strip to engine boundary               15.4   --
each wide array split, with a centre column of its own          15.0   --
bottom rows dropped, so that the array's top row has a node      8.1   16.0
TopMetal1 pieces to 2.3 um from the engines, one row of         10.2    8.5
cuts at their ends
=============================================================  =====  =====

A single centre column of cuts that reached into the engine's own cuts (not
a legal layout) also joined them, at 7.4 mV. Dropping rows helped only where
the strap's first node lay close enough, which held for VDD and not for
VSS. The last variant joined all four engines on both nets and went into the
floorplan. Each TopMetal1 piece in the strips now ends 2.3 um from an
engine, its obstruction (0.63 um past its outline) plus the TopMetal1 space
of 1.64 um, and the end next to the engine carries a row of cuts of its own,
off the 1.96 um cut grid and 1.06 um from the array behind it.

Placement
=========

The new floorplan moved the placement. The BIST's data register stayed by
the controller at the west end of the north strip, and its chain of 22
buffers to the data inputs of the four calibration SRAMs missed setup by
0.333 ns at placement. The register now starts in the middle of the pins
that it drives (909, 4229 um), which left -0.094 ns on engine 1's scan
output to the south edge, 4.4 mm from its north edge. Placement now repairs
setup with the 0.10 ns margin of the tree and route stages.

Results
=======

The following table gives the stages before and after, from the flow's
stage summaries (slack in ns at the slow corner).

=========  ===================  ======================
Stage      Layout of 842961f    Layout of 22f5b5a
=========  ===================  ======================
placement  +0.157               +0.161
groute     +0.155, 1,053 ovfl.  +0.038, 249 overflow
cts        +0.080               +0.136
route      +0.101 / +0.117      +0.209 / +0.116
=========  ===================  ======================

Routing ends with 0 violations and 0 antenna violations. (The message of
commit 22f5b5a gives +0.137 / +0.118 ns for the routed stage, read from the
previous trial's summary before this run's routing had ended.) A sign-off run of
the ir check alone on this layout (``signoff run signoff/tf_top.toml --only
ir``) passed both drop items at the top's 384 mW:

======  ===================  =====================================
Net     Third whole run      Layout of 22f5b5a
======  ===================  =====================================
VDD     1.166% (14.0 mV)     0.88% (10.57 mV, west strip)
VSS     1.201% (14.4 mV)     0.94% (11.23 mV, west strip)
======  ===================  =====================================

The engines' nodes now read 7.3 to 9.0 mV (VDD) and 6.2 to 7.2 mV (VSS),
so the worst points are the top's own cells in the west strip, the side
without a tap. The run failed only its item for the pending row tf_top:ir,
which has nothing left to cover and was removed.

Not done here: the project's own drop check still reads the top at its own
power figure (757 mW), whose cause is given in the power record; it runs
on these layouts in the whole sign-off of the release.

Mutants
=======

The top's mutation test stays at 25 of 30 (at least 26 needed). A separate
verification pass rebuilt the mutants' bench, logged every top output in all
twelve runs at seeds 1, 2, 5, 7 and 11 with each of the five survivors
(8, 12, 17, 21, 23), and found no output that differed from the unmutated
design. Mutant 12 needs about 20 hypothesis groups in use at once, and the
probe's maximum was 8. The sign-off sets a survivor aside when its own
analysis shows that the change reaches only idle RAM pins, unused reads or a
clock gate's test pin, and that analysis of mutants 8 and 21 ends at its
125 s limit. Two mutants-only runs with ``patience = 3`` and ``patience =
10`` in the top's configuration kept the same limit and the same 25 of 30,
so the key was not kept. The row tf_top:mutants stays open.
