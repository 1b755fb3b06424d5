===============================
Rakaposhi-TF: release notes
===============================

1 Release 1.0
=============

Release 1.0 of the track fitter holds the RTL with the window overlap for
muons that straddle a window tick, both levels routed to GDS, their
hand-off views, and the records of their sign-off runs. Its figures come
from a ``make signoff`` of a fresh clone at commit 92143c3 with an empty
build folder, on the layouts of commit 22f5b5a (RTL of commit 5a64584).
The design is not signed off: ``tf_engine`` is (SIGNOFF PASS), and
``tf_top`` ends SIGNOFF OPEN on its mutants alone.

The sign-off results are given in the following table (excerpts in
runs/signoff/).

=========  ==========================================  ==========================================
Level      Whole run of the release                    Open
=========  ==========================================  ==========================================
tf_engine  SIGNOFF PASS, 30 checks; setup +0.191 ns,   none
           hold +0.133 ns, mutants 26 of 30, drop
           0.085%
tf_top     SIGNOFF OPEN, 30 checks pass; setup         mutants 25 of 30 against 26
           +0.184 ns, hold +0.116 ns, drop 0.94%,
           DRC, LVS, levels, goals
=========  ==========================================  ==========================================

2 Open items
============

Every open item is listed in ``signoff/pending``, with its figure. They are
given in the following table.

=============================  =================================================================
Item                           Figure and cause
=============================  =================================================================
Top mutants                    25 of 30 caught (26 needed); no survivor changed a top output in
                               twelve bench runs at five seeds; they change clock or macro
                               enables that no port shows, or an unreachable store group
Engine placement slack         -0.038 ns before the clock tree, +0.173 ns after routing
Global-route overflow          engine 469 tracks, top 249; 0 violations after detailed routing
Top's own rows                 43%, 44% and 5% full against 62%, strips sized by crossing nets
=============================  =================================================================

3 Known limits
==============

Full load reads 384 mW at the typical corner in sign-off and 321.6 mW in
the own tables, which annotate every net of the routed netlists; the
difference lies in the flops' internal power, which the two tools price
differently for the same pin activity. Fits within about 1 pu of a window
boundary can be sent by both windows or by neither (datasheet, section 11).
The kit's extra DRC rules and density rules were not run.

The engine's release run (``signoff run --release``) ended SIGNOFF PASS
with 30 checks, on the final bench (excerpt in runs/signoff/). The top was
given no release run, since it is not signed off.
