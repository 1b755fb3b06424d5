========================================================================
2026-12-25: SRAM capture flops over their pins, hit buffers at the edges
========================================================================

1 Engine
========

After placement the engine missed setup by 0.038 ns on four read paths of
the lower stores. The capture flops were fenced into a band along each
store's pin edge, but the placer pulled them up to 150 um along that edge
towards their loads. The store's clock to output grows with the load on its
pin (5.61 ns at 0.04 pF, 5.55 ns at 0.01 pF), and repair then put a buf_8 in
front of each flop, which added 0.16 ns:

::

   5.61    5.61 ^ u_store.g_sram[2].u_sram.u_macro/A_DOUT[14]
   0.16    5.77 ^ rebuffer4457/X (sg13g2_buf_8)
           5.77 ^ u_store.g_sram[2].u_sram.rdata[14]$_DFFE_PP_/D
          -0.04   slack (VIOLATED)

Each capture flop of the stores and of the hit buffers is now set in one of
the two rows next to the keep-out, over its own pin, and held there through
both global placements. The pins stand 17.68 um apart and a flop is
17.28 um wide, so all 32 fit in the first row. Placed with a fence as well,
the held flops stopped the placer with an internal error, so the fence was
dropped.

The global router's overflow (469 tracks) lay almost all in the 100 um gap
between the two hit buffers in the middle of the engine, through which the
vertical wires between the upper and lower halves had to pass. Trials in
scratch folders, judged at global route:

=====================================  ==========  ===========  ========
Trial                                  Place (ns)  Groute (ns)  Overflow
=====================================  ==========  ===========  ========
Layout of 22f5b5a                      -0.038      +0.015       469
Store flops over pins                  +0.002      +0.018       152
Store flops over pins, gap 200 um      +0.027      +0.164       167
All capture flops over pins            +0.173      +0.179       279
All capture flops, gap 800 um          +0.172      +0.151       58
All capture flops, buffers at edges    +0.172      +0.137       38
=====================================  ==========  ===========  ========

The hit buffers now sit at the west and east edges, halfway up, pins up,
which leaves one 813 um crossing in the middle. The last row is the
committed layout. Its remaining 38 tracks are scattered over the northeast
quarter, at most 2 on one gcell edge. The engine's stages and its whole
sign-off run (SIGNOFF PASS, 30 checks) compare with the release layout as
follows.

==============================  ================  ================
Figure                          22f5b5a           0064365
==============================  ================  ================
Placement setup (ns)            -0.038            +0.172
Global route setup (ns)         +0.015            +0.137
Global route overflow           469               38
Clock tree setup / hold (ns)    +0.101 / 0.100    +0.148 / 0.100
Routed setup / hold (ns)        +0.173 / 0.134    +0.209 / 0.135
Sign-off setup / hold (ns)      +0.191 / 0.133    +0.220 / 0.138
Sign-off drop VDD               0.085%            0.070%
Sign-off power (mW)             88.9              89.8
Sign-off mutants                26 of 30          26 of 30
==============================  ================  ================

2 Top
=====

The new engine views moved the top's placement, and its first run on them
showed three faults that the old layout had escaped by chance:

- Timing-driven placement left the BIST data net as a string of 26 buffers,
  each with five or six SRAM pins, and the path to the east calibration
  SRAM missed by 0.60 ns after placement. Setup repair did not undo the
  string, and holding the net out of repair made it worse (-0.70 ns).
- The capture flops of the east calibration SRAM lay up to 1 mm west of
  their pins (-0.24 ns after routing).
- Once those flops sat over their pins, the tree clocked the west
  calibration SRAM 0.44 ns after its capture flops (-0.03 ns after
  routing).

The buffers behind the centred registers are now removed after
timing-driven placement, so that repair_design builds their tree afresh,
the calibration capture flops are set over their pins as in the engine,
and the calibration SRAMs' clock pins are raised up the tree as the
engine's store clocks are (three levels on all four).

==============================  ==============  ==============  ==============
Stage                           Release layout  New engine,     0064365
                                (22f5b5a)       old top flow
==============================  ==============  ==============  ==============
Placement setup (ns)            +0.161          -0.602          +0.028
Global route setup (ns)         +0.038          -0.066          +0.041
Global route overflow           249             400             191
Clock tree setup / hold (ns)    +0.136 / 0.100  +0.136 / 0.100  +0.228 / 0.100
Routed setup / hold (ns)        +0.209 / 0.116  -0.238 / 0.102  +0.395 / 0.116
Router violations               0               0               0
==============================  ==============  ==============  ==============

The top's overflow of 191 tracks (166 on Metal2) lies nearly all in the west
strip beside engines 0 and 1, where the links to engine 0 run north-south
and the grid's via stacks close about a third of the Metal2 tracks in every
third or fourth gcell column. It stays listed.

3 Checks
========

The shared procs that moved to ``flow/common`` were checked by rebuilding
the engine in a scratch folder: its final DEF, database, abstract and three
timing views had the same hashes as the layout that the engine's whole
sign-off run had read. The GDS files, which carry the time of writing,
were not compared.

Not done here: the top's sign-off and the project's own checks on these
layouts, which have records of their own.
