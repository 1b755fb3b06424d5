=========================================================
2026-12-25: own power from the routed netlists
=========================================================

Cause
=====

The own power tables (record 2026-12-24-power.rst) set only the register
outputs and the input ports from the RTL run and left the timer to carry
their activity through the logic. They read the engine at 223.7 mW at the
typical corner, where sign-off, which annotates every pin from its run of
the final netlist, reads 88.9 mW over the same window. Nearly all of the
gap was combinational power (129.25 mW against 22.19 mW), in the
multipliers' adder trees, and the own drop check inherited the high figure.

Fix
===

The power bench now also runs on both routed netlists at zero delay
(``POWER_ACTIVITY = gate``, the default) and dumps the nets of the top and
of each engine instance over the four windows. The power and drop runs read
that dump for every pin and fail when it covers less than 95% of the pins
of a level. Every level was covered in full: 353,326 of 353,326 pins of
each engine and 181,374 of 181,374 of the top. The simulations took 119 s
(workload, 599 MB of dump), 40 s (partial) and 70 s (idle). The RTL mode
(``POWER_ACTIVITY = rtl``) is kept and, run on the same layouts, gives the
old table's 917.6 mW, so the whole change comes from the activity.

Results
=======

The layouts are those of commit 22f5b5a. The following table gives full
load at the typical corner, in mW.

=============  ==========  ==========  =============  =====  ======
Part           Clock tree  Sequential  Combinational  Macro  Total
=============  ==========  ==========  =============  =====  ======
engine 0,       24.75       65.65         129.25       4.02  223.69
register runs
engine 0,       23.31       23.91          22.34       5.01   74.60
netlist runs
engine,         23.67       38.03          22.19       5.01   88.90
sign-off
top's own,      19.27        4.26           1.67       0.17   25.39
netlist runs
whole design,  111.37       99.31          90.91      19.90  321.60
netlist runs
=============  ==========  ==========  =============  =====  ======

Full load is 321.6 mW at the typical corner and 258.8 mW at the slow
corner (sign-off reads 384.0 mW), within the planned 250 to 400 mW. The
shares of standard-cell power are given in the following table.

=======  =======  ====  =====
Corner   Partial  Idle  Limit
=======  =======  ====  =====
slow     31.5%    8.9%  40%, 15%
typical  31.7%    9.1%  40%, 15%
=======  =======  ====  =====

The shares rose from 27% and 3%, since full load fell to a third while the
top's clock tree stayed the same. The own drop check at the slow corner's
full load now passes.

=========  ========  ==========  =====
Level      Load      Worst drop  Share
=========  ========  ==========  =====
tf_top     258.8 mW  0.649%      1.1%
tf_engine  60.1 mW   0.090%      0.5%
=========  ========  ==========  =====

The sum at 1.25 times full load is 0.924% against 2%.

Remaining gap
=============

Instance by instance against sign-off's engine table, clock, combinational,
macro and flop switching power agree within 3%. The rest is the flops'
internal power: sg13g2_sdfrbpq_1 sums to 21.3 mW here and 35.4 mW in
sign-off. On ``bist_done$_DFF_PP0_`` both give the clock pin the same
activity with D and Q static, and sign-off reads 5.93 uW against 2.94 uW,
so the two tools price the state-dependent clock-pin power of the Liberty
tables differently. This was not taken further.

Checks
======

Four refusal cases in ``make power-refusals`` show the netlist dump's
checks failing: an empty dump, a dump without its ``$dumpoff`` at the
window's end, a scope that the dump lacks, and a dump that names only two
of the engine's nets, which a whole power run of the engine at one corner
refuses (4 of 353,326 pins annotated, below 95%).
