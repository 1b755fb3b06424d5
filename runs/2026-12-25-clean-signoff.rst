==============================================================
2026-12-25: make signoff of release 1.1 from a clean checkout
==============================================================

Run
===

The repository was cloned afresh at commit 79d07bd next to the locked
limits, with ``build/`` a link to an empty cache folder, and ``make -k
signoff`` was run there once (16:31 to 20:27 UTC, 14,148 s). It synthesized
both levels, laid them out to GDS, wrote the hand-off views, ran the whole
sign-off of the engine and then of the top, one at a time, and then the
project's own checks, the strict antenna check last. The ``-k`` lets the
own checks run on after one of them fails; none failed, and the make ended
with exit 0.

The layouts came out those of the working tree, which the second pass's
whole runs read (layouts of commit 0064365, record
2026-12-25-second-signoff.rst): the DEF files and routed netlists of both
levels are the same bit for bit, and the GDS files hold the same records in
the same order, differing only in the date fields of their library and
cell headers. Every stage runs at a fixed thread count.

During the run, a trial of the kit's extra DRC rules ran on the working
tree's GDS files at the lowest scheduling priority (section 4). The
sign-off run times in the excerpts include that load.

Sign-off
========

The results are given in the following table (excerpts in runs/signoff/,
files ``*-clean-signoff-2026-12-25.txt``). Both runs compared their figures
with runs/signoff.csv (the ``record`` check, 21 of 21 figures each).

=========  ======================================  ==================================
Level      Verdict                                 Figures
=========  ======================================  ==================================
tf_engine  SIGNOFF PASS, 30 checks, the record     setup +0.220 ns, hold +0.138 ns,
           among them                              mutants 26 of 30, 89.8 mW, die
                                                   2.974 mm2
tf_top     SIGNOFF PASS, 31 checks, the record     setup +0.368 ns, hold +0.100 ns,
           among them                              mutants 26 of 30, 386.4 mW, die
                                                   16.10 mm2
=========  ======================================  ==================================

::

    SIGNOFF PASS tf_engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tf_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
==========

The own checks that ``make signoff`` runs after the sign-off are given in
the following table, with their results in this run.

=========================  ==============================================================
Check                      Result
=========================  ==============================================================
flat timing (both          90 of 90 pass
netlists, every mode and
corner)
scan shift                 engine 4 of 4 chains, top 20 of 20 chains
power (slow corner)        full load 260.9 mW; partial 31.3% and idle 8.6% of full load
SRAM enables               no macro enabled without an access in workload, partial, idle
                           and bist_reg
drop split                 top 0.661%, engine 0.061%; sum at 1.25 times full load
                           0.902% against 2%
clock gating               87.1% of 60,975 flops behind local gates (at least 85%)
TopMetal2 spacing          pass
four-state reset           1,112 passed, 0 failed
survivors                  mutants 8 and 17 fail the SRAM pin rules in every BIST run;
                           12, 21 and 23 leave every output trace of the 12 runs
                           unchanged
strict antenna             0 markers in both GDS files (engine 2,181 s, top 5,218 s);
                           the two bad cases fail and the clean case passes
=========================  ==============================================================

Some lines of the log:

::

    flat-check: 90 passed, 0 failed
    scan: top shift 20 passed, 0 failed, exit 0 after 55 s, trace exit 0
    sum at 1.25 times full load: 0.902 %, limit 2.00 %
    xcheck: 1112 passed, 0 failed, exit 0
    antenna: tf_top deck exit 0 after 5218 s
    antenna: refusal cases passed
    make exit 0 after 14148 s

Extra DRC rules (trial)
=======================

The sign-off configurations leave the kit's extra DRC rules out, as a
release run of over 10,000 cells does. To see what they would report, a
copy of each configuration with ``decks.extra_rules = true`` (kept outside
the repository, since it is a trial) was run with ``--only drc`` and an own
output folder on the working tree's GDS files.

=========  =================================================  =========
Level      Result                                             Run time
=========  =================================================  =========
tf_engine  drc passes: 862 KLayout rules (590 without the     5,323 s
           extra ones), 0 markers; the kit's SRAMs are black
           boxes, density not checked
tf_top     drc passes: 862 KLayout rules, 0 violations        6,130 s
           counted (3 markers, see below); the engines and
           the kit's SRAMs are black boxes, density not
           checked
=========  =================================================  =========

In the top's trial the Metal2 minimum-area rule of the extra set (M2.d,
0.144 um2) wrote 3 markers into its report file, while the run counted 0
violations and passed. Each marker outlines a Metal2 piece of 0.10 to
0.14 um2 in an engine, at a via stack beside one of its buffers in the
engine's outermost row (engines 0, 2 and 3). In the full GDS of the top,
read with KLayout's Python module, the merged Metal2 at each of the three
places is 0.1449 um2, so it meets the rule by 0.0009 um2. The engine's own
trial wrote no marker. These markers and the narrow margin are listed as a
weakness.

The density rules were not run: the layouts carry no metal fill, which is
left to the chip (integration notes, section 8).
