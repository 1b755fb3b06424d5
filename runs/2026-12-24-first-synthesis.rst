=====================================================
2026-12-24: first synthesis and the choice of LANES
=====================================================

Both levels were synthesized at full size at the slow corner (1.08 V, 125 C)
with the technology LEF and the functional SDC, on four threads, from the RTL
of commit 73c1b27. The engine was built with ``LANES`` at 2 and at 3; one
lane is ruled out by the 36-cycle recursion bound (four parents on one lane
take 12 cycles before the lane's 22).

The counts are given in the following table (``cell_counts.rpt`` of each run;
logic cells leave out buffers and ties).

==========================  =========  ===========  ======  ============  ================
Run                         Cells      Logic cells  Flops   Cell area     Estimate at
                                                            (um2)         6.25 ns
==========================  =========  ===========  ======  ============  ================
tf_engine, LANES = 2        95,349     88,243       14,680  1,535,869     -1.52 ns
tf_engine, LANES = 3        130,895    126,772      18,779  2,063,870     -0.06 ns
tf_top, engine as a box     48,024     43,638       9,637   813,035       +0.05 ns
==========================  =========  ===========  ======  ============  ================

``LANES`` stays at 2, the setting nearest the estimate of 28,000 engine
cells. A lane costs about 35,500 cells here: one update needs about 44
16x16 products in a four-cycle frame, so a lane holds twelve two-stage
multipliers, and the estimate had counted roughly a quarter of that. The
engine at 2 lanes was 3.2 times the estimate and 5% over the sign-off size
bar of 84,000 logic cells (1.5 times the planned 56,000).

Cause and fix
=============

Three changes brought the engine under the bar. The lane lost one multiplier
(the drift products moved into free slots of the gain multipliers), its
fields are carried only to their last use, and its chi-square multiplier is
16x10 (commit 73529a7). The prune lists dropped their chi2 copy and the road
stores hit B as a step from hit A (commit after it). The estimate's worst
path, ``u_manager.cand_total`` to ``u_store.free_group`` (-1.52 ns), was
broken by registering the free-group choice.

=====================  ===========  ===========
Engine, LANES = 2      Before       After
=====================  ===========  ===========
Logic cells            88,243       77,697
Flops                  14,680       11,568
Gated flops            92%          90%
Estimate at 6.25 ns    -1.52 ns     +0.05 ns
=====================  ===========  ===========

Unchecked
=========

The top's own flops got no clock gates in this synthesis (0 of 9,637), so
the clock-gating target is missed at the top; the cause and its fix are in
the tool notes. The top's 43,638 logic cells are 1.8 times its estimate of
24,000, mostly the merge's two-window store (5,117 flops).
