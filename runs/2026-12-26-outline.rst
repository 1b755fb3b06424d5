===========================================================================
2026-12-26: outlines at 62% starting utilization, spare cells, release 1.2
===========================================================================

1 Floorplan check on release 1.1
================================

The floorplan check now measures starting utilization as the datasheet
defines it (section 10): the synthesized cells with scan and the spare cells
over the rows of the floorplan database, before any placement repair. It
holds the engine's rows and each main region of the top to 60% to 64%,
islands to 80% after hold repair, and reports the top as a whole against
62%. It was run first on the routed layouts of release 1.1 (commit 0064365,
kept outside the repository) and failed on both levels, as it must:

::

    tf_engine
    FAIL  utilization            0.652 of 2292825 um2 of rows in floorplan.def, target 0.62 (0.60 to 0.64)
    INFO  after repair           0.683 in place.def, 0.730 in final.def
    13 passed, 1 failed

    tf_top
    FAIL  utilization            0.339 of 2838805 um2 of rows in floorplan.def, target 0.62 (0.60 to 0.64), tf_top_rows_utilization not listed in tb/pending
    INFO  after repair           0.362 in place.def, 0.404 in final.def
    FAIL  main regions           no main_* region in floorplan.def, so the top's own logic is held to no band
    FAIL  island regions         no island_* region in floorplan.def, so no reserve can be measured after hold repair
    14 passed, 3 failed

Release 1.1's README quoted the engine's 68.3% after placement repair as its
starting figure. By the one definition its rows started at 65.2%.

2 Engine
========

The engine's outline now follows from the measured area at 62%, with 63
spare clusters of 13 cells (819 cells, 1.00% of 81,683). The cells with
scan and spares take 1,507,746 um2, so the rows need 2.432 mm2 and the
height comes out at 1889.5 um, or 1890.00 um on the row grid. The width
stays at 1645.92 um. The floorplan check reads 62.1%.

At the first clock-tree stage the hit buffers' read paths missed their
capture flops by 5 ps (macro clock at 1.774 ns, flops at 1.424 ns, 5.46 ns
clock to output). Their clock pins now hang one level up the tree, as the
stores' hang two: +0.039 ns. Routing asks 15% over the minimum area of
Metal2 to Metal5 (section 5). The stages of the final engine are given in
the following table.

======  =========  =========  ========  =====  ===========
Stage   Setup      Hold       Overflow  DRC    Utilization
======  =========  =========  ========  =====  ===========
place   +0.172 ns  --         --        --     65.0%
groute  +0.179 ns  --         112       --     65.0%
cts     +0.039 ns  +0.100 ns  --        --     69.1%
route   +0.232 ns  +0.135 ns  43        0      69.4%
======  =========  =========  ========  =====  ===========

The engine's overflow of 112 tracks lies in single gcell edges, none over 2,
east of the middle around the ingress's occupancy flags and the store's
slot flags, and detailed routing clears it. It is listed.

3 Top
=====

The top's units are assigned to strips by hierarchy, the review of the
arithmetic (design review, section 4) was worked before the layout ran, and
the plan then changed in nine layout runs. Each is given in the following
table with what it showed and what the next one changed.

=====  ===========================  ===========================================  ==================================================
Run    Place / groute (ns)          Seen                                         Changed next
=====  ===========================  ===========================================  ==================================================
A      -4.142 / --                  1,646 failing endpoints: status registers    glue assigned by majority of its neighbours
                                    and reset recovery, free glue placed in
                                    islands far from both sides
B      -3.237 / --                  2,261 failing endpoints, still glue in       clock and reset unit with the north strip, but
                                    islands; the clock and reset unit in no      the south reset; the last link stage at the top
                                    region                                       of the west strip
C      -2.343 / --                  66 failing: status data through glue in      the clock gates of E0 and E3 in clock islands;
                                    the south strip and back; E3's gate          centred synchronizers fixed at the nearest row
                                    enable flop in the north
D      -0.473 / --                  4 failing, glue round trips                  all glue north but the gates behind the south
                                                                                 reset
E      +0.010 / --                  global route overflow 409,080 tracks:        scan_en trunk up the west strip, the tree
                                    the scan_en tree (2,555 buffers) driven      rebuilt from each end
                                    from the south pins into the north strip
                                    over 907 nets
F      +0.022 / +0.318              overflow 130; clock latency 1.28 to          the clock multiplexers and the configuration and
                                    5.21 ns after routing, the clock             test reset synchronizers in the corner region
                                    multiplexers held in the north strip;
                                    32 minimum-area markers at hit pins
G      +0.034 / -0.346              overflow 361 at the north strip's east       placement density 0.66 instead of 0.70
                                    end, in the merge logic
H      +0.066 / +0.319              overflow 63; one link island at 81.6%        link islands at 50% of their cells; chains
                                    after hold repair; scan links 57.7 um        stitched after the timing-driven placement;
                                    mean; 14 trunk buffers without supply        trunk buffers joined to the supply
I      +0.149 / +0.315              overflow 3, every stage at or above zero,    --
                                    floorplan check passing
=====  ===========================  ===========================================  ==================================================

The stages of run I are given in the following table.

======  =========  =========  ========  =====  ===========  ==================
Stage   Setup      Hold       Overflow  DRC    Utilization  Clock (ns)
======  =========  =========  ========  =====  ===========  ==================
place   +0.149 ns  --         --        --     61.4%        --
groute  +0.315 ns  --         3         --     61.4%        --
cts     +0.267 ns  +0.100 ns  --        --     --           1.841 to 4.473
route   +0.167 ns  +0.103 ns  0         0      68.2%        1.421 to 4.185
======  =========  =========  ========  =====  ===========  ==================

The floorplan check on run I:

::

    OPEN  utilization            0.574 of 1686888 um2 of rows in floorplan.def, target 0.62 (0.60 to 0.64), listed as tf_top_rows_utilization
    INFO  after repair           0.613 in place.def, 0.682 in final.def
    PASS  main_north             0.613 of 1485542 um2 of rows (31774 group cells, 325 more placed inside), target 0.62 (0.60 to 0.64); after repair 0.645 in place.def, 0.716 in final.def
    PASS  main_south             0.619 of 7475 um2 of rows (201 group cells, 0 more placed inside), target 0.62 (0.60 to 0.64); after repair 0.711 in place.def, 0.975 in final.def
    PASS  island_u_engine0_link_2 0.738 of 12701 um2 of rows in final.def, at most 0.80, reserve 26.2% of the sites; 0.514 in floorplan.def, 0.654 in place.def
    PASS  scan link length       mean 18.8 um over 11349 links, at most 50; 213 mm in all, longest 5846 um
    39 passed, 0 failed, 1 open

The utilization of each region of rows, from the same run, is given in the
following table. The repeater islands hold the cells that repair added on
the crossing nets, the clock trunk and hold repair.

=======================  ==========  ========  =============  ==========
Region                   Rows (um2)  Starting  After routing  Limit
=======================  ==========  ========  =============  ==========
main_north               1,485,542   61.3%     71.6%          60% to 64%
main_south (corner)      7,475       61.9%     97.5%          60% to 64%
8 link islands           12,296 to   50.3% to  60.1% to       80%
                         13,017      53.1%     73.8%
5 west repeater islands  5,465 each  empty     up to 35.2%    80%
8 south repeater         7,773 each  empty     up to 17.6%    80%
islands
2 clock islands          1,372 each  2.6%      19.2%, 33.3%   80%
Whole top                1,686,888   57.4%     68.2%          listed
=======================  ==========  ========  =============  ==========

The top as a whole starts at 57.4%, because the islands start at half their
rows or empty, to leave the sites that repair, the clock trunk and hold
repair take. It is listed (tf_top_rows_utilization). The corner region's
97.5% after routing is the TAP, the clock multiplexers and the reset
synchronizers with the port buffers of the south pins beside them.

4 Outline of the top
====================

With 236 nets down the west strip at 0.98 nets per um and 209 along the
south strip at 1.6 per um, the strips are 251.04 um and 151.20 um wide. The
north units take 910,450 um2 with scan, so the north strip is 502.74 um
high. The core is 3563.04 x 4456.62 um and the die 3663.84 x 4557.42 um,
16.70 mm2 against the 17.0 mm2 ceiling.

5 Minimum area at via stacks
============================

The trial of the kit's extra DRC rules on release 1.1 found Metal2 pieces
at via stacks in the engines' outermost rows that met the 0.144 um2
minimum-area rule by 0.0009 um2. The router patches a landing to the
layer's minimum and no more. While the routing stage runs, the routing
layers now ask for 15% over their minimum area (0.166 um2 on Metal2), and
the kit's figures are put back before the router's check counts and before
the database is saved. Counted at the raised area, the top's Metal3 hit
pins of exactly 0.144 um2 showed 32 markers in run F; counted at the kit's
area, as sign-off counts, there are none.

The merged Metal2 of both engine GDS files was measured with KLayout's
Python module (flattened, merged, polygon areas), as given in the
following table.

==============  ========  =====================  ==================  ========
Engine GDS      Pieces    Under 0.144 um2        Under 0.160 um2     Smallest
==============  ========  =====================  ==================  ========
release 1.1     443,775   0                      196,423             0.144
release 1.2     444,508   0                      86,016              0.144
==============  ========  =====================  ==================  ========

In release 1.2, 16,832 pieces are exactly 0.20 x 0.72 um, the Metal2
landing of a stacked via, which the router leaves at the via's own
enclosure whatever minimum area it is asked for. The margin at those
pieces is still 0, and the item stays open after this one attempt. The
extra rules on the engine's new GDS (a copy of the sign-off configuration
with ``decks.extra_rules = true``, ``--only drc``, own output folder, at
the lowest priority) passed with 862 rules and 0 markers in 6,587 s. The
top's trial was started but had not ended when this record was written.

6 Supply drop
=============

The first whole sign-off run of the new top failed on the drop alone:
1.18% VDD and 1.22% VSS at the supply node of E0, against 1.1%. The drop
analysis's branch currents showed no current in the straps over E0 and E3
from the engines' edge to their middle, so the south engines were fed from
the north alone, as in release 1.1 before its fix. The analysis joins the
strip's last row of cuts (2.3 um from the engine) to the strap only through
a cut of the strap's column within about 4.5 um. The column's cuts lie on
a 1.96 um grid from the die origin, and with the engines at y = 201.6 um
the first one fell 5.94 um away (release 1.1: 4.54 um). A trial that moved
the strip's bars instead left the drop unchanged at 1.18% and 1.22%. Every
column now carries a row of cuts at each end, 4.2 um from the strip's row:

::

    before   fail drop/VDD: 1.1818 % (at most 1.1), 14.2 mV at u_engine0 (1139.34, 1146.6)
    before   fail drop/VSS: 1.2242 % (at most 1.1), 14.7 mV at u_engine0 (1114.14, 1146.6)
    after    Percentage drop  : 0.74 %   (VDD, worst 8.87 mV)
    after    Percentage drop  : 0.83 %   (VSS, worst 9.94 mV)

The same run found the scan enable trunk's buffers and nets sharing names,
which sign-off's extraction could not tell apart (parasitics check); the
buffers now have names of their own.

7 Sign-off and own checks
=========================

The whole sign-off runs with ``--record``, one at a time, on the layouts of
commit 40ea3fd, are given in the following table (excerpts in
runs/signoff/, ``*-outline-2026-12-26.txt``).

=========  ============================================  =========
Level      Result                                        Run time
=========  ============================================  =========
tf_engine  SIGNOFF PASS, 29 checks; setup +0.235 ns,     46 min
           hold +0.129 ns, 89.6 mW, drop 0.07%,
           mutants 26 of 30, die 3.111 mm2
tf_top     SIGNOFF PASS, 30 checks; setup +0.074 ns,     33 min
           hold +0.108 ns, 385.6 mW, drop 0.74% VDD and
           0.83% VSS, mutants 26 of 30, die 16.70 mm2
=========  ============================================  =========

Later runs with ``--release`` on the same layouts passed, the top with 31
checks and the engine with 30, each with its figures within 2% of the
record (21 of 21); the excerpts are ``*-outline-release-2026-12-26.txt``.

The project's own checks on the same layouts are given in the following
table.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
flat timing (every mode,   90 of 90 pass; setup +0.022 ns (slow, calibration SRAM 0 read
both corners)              paths), hold +0.056 ns (fast, ``seg_data`` outputs); insertion
                           3.59 to 4.07 ns, skew 0.481 ns (slow) and 0.266 ns (fast)
scan shift                 engine 4 of 4 chains, top 20 of 20; 554 spare flops outside
                           the chains with their clocks tied off
power                      full load 260.4 mW (slow) and 323.7 mW (typical); partial
                           31.3% and idle 8.7% (slow), 31.4% and 8.8% (typical)
drop split                 top 0.540%, engine 0.059%; sum 0.749% at 1.25 times full
                           load against 2%
SRAM enables               none without an access in workload, partial, idle, bist_reg
clock gating               87.1% of 60,975 flops
TopMetal2 spacing          pass
four-state reset           1,112 passed, 0 failed
survivors                  pass, refusal case pass
strict antenna             0 markers at the rule's own limit on both GDS files (engine
                           2,458 s, top 5,462 s); the refusal cases fail as they must
final-netlist runs with    BIST from the register port and the TAP, TAP instructions and
SDF (slow and fast)        resets, scan shift of all 20 chains (3,931 s and 3,879 s): all
                           pass; the planted stuck bit and the scan refusal are caught
equivalence of the         both proved, spare cells included (engine 280 s, top 174 s)
routed netlists
floorplan                  engine 14 of 14; top 39 of 39 and the whole top listed
=========================  ==============================================================

Flat setup and hold are both below release 1.1's flat figures (+0.055 ns
and +0.066 ns), at the calibration SRAM 0 read paths and the ``seg_data``
outputs. They pass, but no attempt to restore the margin was made, and
they are listed as open.

8 Not run
=========

The following were not run or had not ended when this record was written:
a ``make signoff`` from a clean
checkout at the release commit, the whole CI with its new parallel steps,
and the top's extra-rules DRC trial. The README gives the state of each at
the commit that it cites.
