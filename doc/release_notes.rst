===============================
Rakaposhi-TF: release notes
===============================

1 Release 1.0
=============

Release 1.0 of the track fitter holds the RTL with the window overlap for
muons that straddle a window tick, both levels routed to GDS, their
hand-off views, and the records of their sign-off runs. Its figures come
from the layouts of commit 842961f (RTL of commit 5a64584). The design is
not signed off: ``tf_engine`` is (SIGNOFF PASS), and ``tf_top`` is not.

The sign-off results are given in the following table (excerpts in
runs/signoff/).

=========  ==========================================  ==========================================
Level      Last whole run                              Open
=========  ==========================================  ==========================================
tf_engine  SIGNOFF PASS, 29 checks; setup +0.191 ns,   none
           hold +0.133 ns, mutants 26 of 30, drop
           0.085%
tf_top     28 checks pass; setup +0.084 ns, hold       drop 1.166% (VDD) and 1.201% (VSS)
           +0.118 ns, DRC, LVS, levels, goals          against 1.1%; mutants 24 of 30 against 26
=========  ==========================================  ==========================================

2 Open items
============

Every open item is listed in ``signoff/pending``, with its figure. They are
given in the following table.

=============================  =================================================================
Item                           Figure and cause
=============================  =================================================================
Top supply drop (sign-off)     1.166% (VDD) and 1.201% (VSS) at 384 mW, at the supply nodes of
                               engines 0 and 3; the top's own cells see at most 0.98%
Top mutants                    25 of 30 caught (26 needed); four survivors change only clock or
                               macro enables that no port shows, or an unreachable store group
Own drop check                 top 1.246%, engine 0.625% at the own flow's 757 mW; sum 2.34% at
                               1.25 times full load against 2%
Engine placement slack         -0.038 ns before the clock tree, +0.173 ns after routing
Global-route overflow          engine 469 tracks, top 1,053; 0 violations after detailed routing
Top's own rows                 43%, 44% and 5% full against 62%, strips sized by crossing nets
=============================  =================================================================

3 Known limits
==============

The power of the own tables (757 mW at the slow corner) is about twice
the sign-off's figure over the same window (384 mW at the typical corner),
and the cause is not established. Fits within about 1 pu of a window
boundary can be sent by both windows or by neither (datasheet, section 11).
The kit's extra DRC rules and density rules were not run.

The engine's release run (``signoff run --release``) ended SIGNOFF PASS
with 30 checks, on the final bench (excerpt in runs/signoff/). The top was
given no release run, since it is not signed off. A ``make signoff`` from a
clean checkout at the release commit was not run; every step of it was run
on the same layouts, each on its own.
