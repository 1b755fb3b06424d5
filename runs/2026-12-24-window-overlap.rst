==============================================
2026-12-24: window overlap for straddling muons
==============================================

Cause
=====

A muon whose hits arrive on both sides of a window tick was split between
two windows, so it was lost or sent twice with fewer hits (design review,
case S2). The frozen RTL assigned hits to windows by arrival only, and the
reference model followed it, so no test showed the loss.

Fix
===

The window now overlaps the next by 768 TDC counts: a hit with td of at
least 3328 is also written into the next window's bank with td - 4096, once
the previous window's fit has made its last read of that bank, and each
window sends only the survivors whose event time lies between
(-3 VDRIFT) >>> 7 and (13 VDRIFT) >>> 7 (datasheet, sections 5.1 and 5.5).
The rule was reviewed before the RTL was changed. The review's nine cases
and what was done with each are in the design review, section 3. The two
high ones changed the rule itself: a copy gate at a fixed fill cycle would
have counted on the engine's gated clock, and a deadline moved to cycle 400
would have made the overflow run's windows late.

The model, the case generator and the bench were changed from the
specification before the RTL. The bench keeps twelve runs: a straddle phase
joins run ``overflow`` (16 muons at offsets from 900 counts before a tick to
200 after it, in all four engines, some with hits on both sides), and the
former thirteenth run ``prune`` joins run ``params`` as a phase.

Results
=======

The bench with the new cases was run on the frozen RTL first
(``signoff run signoff/tf_top.toml --only bench``), and then on the changed
RTL. The following table gives the runs that failed.

===============  ============================================  ============
Run              Frozen RTL (commit 45ee630)                   Changed RTL
===============  ============================================  ============
workload         counters of the window after the last one     pass
overflow         straddle phase: 1 of 16 segments missing,     pass
                 partial fits sent (t = 1779 to 1883 pu)
bist_tap         counters of the window after the last one     pass
params           80 errors, fits changed by copies             pass
other 8 runs     pass                                          pass
===============  ============================================  ============

Some lines of the frozen run, straddle phase of run ``overflow``:

::

    ERROR unexpected segment 555d0111bcc00218 (x=21853 s=17 t=1779 chi2=0 hits=8 window=24)
    ERROR segment 4: got d444016006400a19 (...), expected 555e011fa4400219 (x=21854 s=17 t=-367 ... window=25)
    ERROR phase 4: 1 of 16 segments missing

With the changed RTL all twelve runs pass, in the sign-off tool's build and
again in a build with the assertions enabled (no assertion fired), and
straddle phase reads SEG_OUTSIDE 6. The change adds 622 flops (576 copy
flags, 28 event-time limit bits, the SEG_OUTSIDE counter and two control
flops) and, in synthesis, 4,827 cells (83,550 against 78,723) and 5.3% of
cell area.

Not checked
===========

The run at one lane (``LANES`` = 1) fails an existing assertion of the
recursion bound on the frozen RTL as on the changed one, so the copy gate
was seen to work there only in a unit bench. Duplicates and losses within
about 1 pu of a boundary, and those that two engines holding an overlap
wire's copy differently can give, are not covered by a test (datasheet,
section 11).
