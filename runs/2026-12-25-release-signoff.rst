==========================================================
2026-12-25: make signoff of release 1.0 from a fresh clone
==========================================================

Run
===

The repository was cloned afresh at commit 92143c3 next to the locked
limits, with ``build/`` a link to an empty cache folder, and ``make -k
signoff`` was run there once. It synthesized both levels, laid them out to
GDS, wrote the hand-off views, ran the whole sign-off of the engine and then
of the top, one at a time, and then the project's own checks. The ``-k``
lets the own checks run on after one of them fails.

The layouts came out bit for bit those of the working tree at commit
22f5b5a (the same DEF checksums for both levels), since every stage runs at
a fixed thread count.

Sign-off
========

The results are given in the following table (excerpts in runs/signoff/,
files ``*-release-signoff-2026-12-25.txt``).

=========  =============================================  ===========================
Level      Verdict                                        Figures
=========  =============================================  ===========================
tf_engine  SIGNOFF PASS, 30 checks                        setup +0.191 ns, hold
                                                          +0.133 ns, 88.9 mW, die
                                                          2.974 mm2
tf_top     SIGNOFF OPEN, 30 checks pass, open: mutants    setup +0.184 ns, hold
           (25 of 30 caught against 85%)                  +0.116 ns, drop 0.94%,
                                                          383.7 mW, die 16.10 mm2
=========  =============================================  ===========================

::

    SIGNOFF PASS tf_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 1476 s
    SIGNOFF OPEN tf_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, faults

The top's only open check is listed in signoff/pending as tf_top:mutants.

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off all passed,
and ``make -k signoff`` ended with exit 0. Their results are given in the
following table.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
flat timing (both          90 of 90 pass; slow func setup +0.115 ns, hold +0.342 ns;
netlists, every mode and   insertion 3.68 to 4.14 ns (slow), 1.52 to 1.75 ns (fast); skew
corner)                    0.463 ns (slow), 0.235 ns (fast)
scan shift                 engine 4 of 4 chains, top 20 of 20 chains
power                      full load 258.8 mW at the slow corner from every net of the
                           routed netlists; partial 31.5% and idle 8.9% of full load
SRAM enables               no macro enabled without an access in workload, partial, idle
                           and bist_reg
drop split                 top 0.649%, engine 0.090%; sum at 1.25 times full load 0.924%
                           against 2%
clock gating               87.1% of 60,975 flops behind local gates (at least 85%)
TopMetal2 spacing          pass
four-state reset           1,112 passed, 0 failed
=========================  ==============================================================

Some lines of the log:

::

    flat-check: 90 passed, 0 failed
    scan: top shift 20 passed, 0 failed, exit 0 after 49 s, trace exit 0
    sum at 1.25 times full load: 0.924 %, limit 2.00 %
    xcheck: 1112 passed, 0 failed, exit 0
    exit 0

The drop maps in runs/ (``tf_top.VDD.drop.png`` and the others) were drawn
from this run's sign-off voltage files with ``make drop-maps``. They have
since been replaced by the maps of the second pass (record
2026-12-25-second-signoff.rst).

After the run, on the same layouts in the working tree: ``make
final-sim-quick`` passed every run (memory BIST from the register port and
the TAP, TAP instructions and resets at both SDF corners, the planted fault,
three refusals; record 2026-12-25-final-sim.rst has scan shift with SDF
too), and ``make equiv-final-top equiv-final-engine`` proved both routed
netlists equal to the RTL. The engine's proof first ended without an answer
when the disk had filled up (the prover's certificate outgrew its room), and
proved in 340 s once space was freed. The power tables at the typical corner
are those of record 2026-12-25-power-netlist.rst, on the same layouts. The
top had no release run, since it is not signed off.
