=====================================================
2026-12-25: SIGNOFF PASS of both levels, second pass
=====================================================

1 Runs
======

Both levels were signed off one at a time in the working tree, the engine
from 12:54 and the top from 13:37, each with ``--record``, so that
runs/signoff.csv now holds their figures. The layouts are those of commit
0064365 (record 2026-12-25-capture.rst). The bench, the SRAM models and the
configurations are those of commit 0bee5c6, and the pending list had no
row left for the top's mutants. Excerpts of both runs are in runs/signoff/,
files ``*-second-signoff-2026-12-25.txt``.

The results are given in the following table, against the release run of
commit 92143c3 (record 2026-12-25-release-signoff.rst).

========================  ============================  ========================================
Figure                    Release run (22f5b5a)         Second pass (0064365)
========================  ============================  ========================================
tf_engine verdict         SIGNOFF PASS, 30 checks       SIGNOFF PASS, 29 checks, record written
tf_engine setup / hold    +0.191 / +0.133 ns            +0.220 / +0.138 ns
tf_engine drop            0.085% at 88.9 mW             0.070% at 89.8 mW
tf_engine mutants         26 of 30, control 18 of 20    26 of 30, control 18 of 20
tf_top verdict            SIGNOFF OPEN (mutants open)   SIGNOFF PASS, 30 checks, record written
tf_top setup / hold       +0.184 / +0.116 ns            +0.368 / +0.100 ns
tf_top drop VDD / VSS     0.88% / 0.94% at 384 mW       0.867% / 0.924% at 386.4 mW
tf_top mutants            25 of 30                      26 of 30, control 16 of 20
tf_top die                16.10 mm2                     16.10 mm2
========================  ============================  ========================================

The top's mutation test now catches mutant 17, which lowers engine 2's
BIST_EN in the cycle right after the last March read. Both configurations
name the project's SRAM models, which make such an access read the inverted
word, so the engine's BIST reports a failure (record
2026-12-25-sram-models.rst). The remaining survivors are 8, 12, 21 and 23,
whose outputs ``make survivors`` compares in every run
(record 2026-12-25-survivors.rst). The engine's survivors stay 0, 5, 7 and
28.

The top's worst drop lies in the west strip, at a clock buffer 220 um from
the die's west edge, the side without a tap:

::

   drop/VDD 0.8665 % (at most 1.1), 10.4 mV at clkbuf_11_1_0__1363_ (220.08, 2075.73)
   drop/VSS 0.92383 % (at most 1.1), 11.1 mV at clkbuf_21_7__f__1363_ (226.32, 2275.95)

After these runs, each level was run once more with ``--release``, the
release bars under which nothing may be open: the top first, then the
engine. Both ended SIGNOFF PASS, the top with 31 checks and the engine with
30, the record among them (excerpts ``*-release-second-2026-12-25.txt``).

The top's hold slack fell from +0.116 to +0.100 ns. The repair's hold
margin is 0.10 ns, and the tree of the new layout leaves the fast corner's
worst path at that margin.

2 Own checks
============

The project's own checks were run on the same layouts, most of them during
the sign-off runs. Their results are given in the following table.

=============================  =====================================================
Check                          Result
=============================  =====================================================
Flat timing (make flat-check)  90 of 90 pass; insertion 3.66 to 4.04 ns and skew
                               0.378 ns at the slow corner, skew 0.239 ns at the fast
Power (make power,             full load 260.9 mW slow and 324.3 mW typical; partial
power-table)                   31.4% and idle 8.8% of full load (typical)
Drop split (make ir-split)     top 0.661%, engine 0.061%, sum 0.902% at 1.25 times
                               full load, limit 2%
Scan, clock gating, TopMetal2  pass (20 chains; 87.1% of the top's flops behind local
spacing, four-state reset,     gates; 1112 four-state checks)
SRAM enables
Equivalence of the routed      both proved (engine in 375 s, top in 47 s)
netlists
Final-netlist runs with SDF    BIST from the register port and the TAP, TAP
(make final-sim-quick,         instructions and resets at the slow and fast corners,
final-scan-slow,               the planted stuck bit and the three refusal cases pass;
final-scan-fast)               scan shift of all 20 chains passes at both corners
                               (1982 s and 1918 s), with no timing-check violation
Strict antenna (make antenna)  0 markers at both levels
Survivors (make survivors)     pass, record 2026-12-25-survivors.rst
=============================  =====================================================

The drop maps and the layout pictures in runs/ were drawn from these runs
(``make drop-maps``, ``make pictures``).

3 Not done
==========

No fresh clone was built for this pass. The kit's extra DRC rules and
density rules were not run.
