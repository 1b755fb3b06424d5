==================================================================
2026-12-26: flat-timing and minimum-area margins of release 1.2
==================================================================

This record follows 2026-12-26-outline.rst. That record left the following
items open:

- flat timing below release 1.1's margins: setup +0.022 ns, hold +0.056 ns
- the Metal2 minimum-area margin
- the top's trial of the kit's extra DRC rules
- a ``make signoff`` from a clean checkout
- CI of the parallel steps

The engine's layout is unchanged here. Its inputs are the same as at commit
40ea3fd. Only the top was laid out again.

1 Flat timing
=============

1.1 Causes
----------

The following reports were read: the flat timing reports of the 1.2 layouts
(``make flat-timing``, slow and fast, every mode), the top's own sign-off
timing reports, and a session of the router on the routed top with its
engine views.

Setup, +0.022 ns at the slow corner, calibration SRAM 0 to its ``rdata``
capture flops. The clock tree script raises each calibration SRAM's clock
pins up the tree, trying levels in the order 2, 3, 4, 1, and takes the
first level whose net has room under the fanout limit of 8. SRAM 0 took two
levels. SRAMs 1 to 3 took three. The capture flops sit behind a clock gate
and its buffer, which the tree builder balances by starting their branch
earlier. Two levels therefore still clocked SRAM 0 at 3.81 ns, 0.37 ns
after its capture flops (3.44 ns). The SRAM's 5.45 ns clock-to-output
left +0.074 ns in the top's sign-off and +0.022 ns flat. Flat timing reads
the top's clock tree with the engines' real clock pins in place of their
views.

Hold, +0.056 ns at the fast corner, ``seg_data`` outputs. The segment link's
output budgets are set against the register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off's SDC helper). The reference register
differs between the two readings:

- In flat timing the reference is a register inside an engine
  (``u_engine0/in_sts_addr[3]`` in the trial below). Its clock path leaves
  that of the ``seg_data`` flops at the tree's root, so the common-path
  credit is 0.04 ns.
- In the top alone the reference is a register of the merge unit
  (``u_merge.store[0][870]``). It shares the tree with the ``seg_data`` flops
  down to their last levels, with a credit of 0.10 to 0.15 ns, and it is
  clocked about 0.07 ns earlier.

The top's repair therefore saw +0.23 ns on ``seg_data[8]`` where flat timing
saw +0.047 ns (session of the router on trial 1's routed top, fast corner,
functional mode).

1.2 Changes
-----------

- The calibration SRAMs try three clock levels first (order 3, 4, 2, 1).
  All four now take three.
- The top's layout scripts repair ``seg_valid`` and ``seg_data`` for hold
  0.20 ns beyond their minimum output delay. After the repair scenes are
  read, each mode's minimum output delay on those ports is set again at
  -0.20 ns against the same reference (flow/tf_top/port_hold.tcl, settings
  ``port_hold_extra``). The constraint files, which sign-off reads, do not
  change.

1.3 Trials
----------

Each trial laid out the top from its floorplan, with the engine of commit
40ea3fd. Flat timing read the top's routed netlist and the router's own
extraction at both corners (``make flat-trial-spef``), with the engine's
sign-off netlist and parasitics.

=====  ===========================================  =============  ============  ==============  ==============
Trial  Change                                       Top route      Top route     Flat setup      Flat hold
                                                    setup (ns)     hold (ns)     (slow, ns)      (fast, ns)
=====  ===========================================  =============  ============  ==============  ==============
base   layouts of commit 40ea3fd (sign-off         +0.167         +0.103        +0.022          +0.056
       parasitics)
1      SRAM levels 3, 4, 2, 1; seg ports given      +0.285         +0.109        +0.198          +0.047
       +0.06 ns of minimum output delay
2      as 1, with -0.20 ns                          +0.304         +0.107        +0.198          +0.107
3      as 2, with 0.84 um pins (section 2)          +0.371         +0.103        +0.198          +0.103
=====  ===========================================  =============  ============  ==============  ==============

Trial 1 set the ports' minimum output delay to +0.06 ns. For hold at an
output, that is time the outside adds, so it eased the check rather than
tightening it. Hold on ``seg_data[8]`` fell to +0.047 ns flat. Trial 2 used
the right sign.

From trial 2 on, flat setup is bound by paths inside the engines
(``u_manager.out_cand[0]`` to ``u_store.slots_free[8]``, +0.198 ns, the same
in all four). Flat hold is bound by the TAP's shift register, not by an
output. The whole sign-off runs read trial 3's layout, and section 3 gives
the flat figures on sign-off's own parasitics.

2 Minimum area
==============

The earlier record (section 5) said that 16,832 Metal2 pieces of exactly
0.144 um2 in the engine are landings of stacked vias. That was wrong. The
pieces' positions were read with KLayout's Python module:

- all 16,832 lie inside the two hit-buffer SRAMs (``RM_IHPSG13_1P_256x32``)
- they form rows on a 2.81 um pitch, 8,416 in each SRAM
- they are the kit's own layout of the macro

Every Metal2 piece of the engine outside the SRAMs is at least 0.1657 um2.
That is 15% over the rule, the margin that the router is asked for while it
routes.

A check of the project, ``scripts/min_area.py`` (``make min-area``), now
measures this margin:

- it merges each routing layer from Metal2 to Metal5 as a DRC deck does,
  macros included
- it holds every piece that is not wholly inside a macro to the technology
  LEF's minimum area plus 10%
- it reports the pieces inside the kit's SRAMs, or inside an engine when
  the top is read, without judging them
- when the top is read, it takes an engine's metal only within 5 um of the
  engine's outline; a piece cut there still holds at least 1 um2

Refusal: a layout with one Metal2 piece 5% over the rule fails
(``make min-area-refusal``).

On the top of trial 2, the check found 32 Metal3 pieces of exactly
0.144 um2. These are the pins of ``hit_data_*[24:31]``, which the
calibration never reads. They carry no wire, and the pin placer drew each
pin at the layer's minimum area. The top's pins are now drawn 0.84 um long
(0.168 um2), which is trial 3.

Trial 3 also cleared the top's global-route overflow (3 tracks before, 0
now), so ``tf_top_groute_overflow`` leaves tb/pending. The smallest own
piece on each layer is given in the following table.

=====================  ===========  ===========  ===========  ===========
GDS                    Metal2       Metal3       Metal4       Metal5
=====================  ===========  ===========  ===========  ===========
tf_engine (40ea3fd)    0.1657       0.1659       0.1659       0.1660
tf_top, trial 2        0.1657       0.1440       0.1659       0.1660
tf_top, trial 3        0.1657       0.1659       0.1659       0.1660
=====================  ===========  ===========  ===========  ===========

Areas are in um2. The margin asked is 0.1584 um2 on every layer.

3 make signoff from a clean checkout of commit cf65a46
=====================================================

3.1 Run
-------

The repository was cloned afresh at commit cf65a46 next to the locked
limits, with ``build/`` a link to an empty cache folder. ``make -k signoff
SIGNOFF_RUN_FLAGS=--record`` ran there once, from 09:18 to 11:44 UTC
(8,766 s, exit 0). The clean-checkout run of commit 79d07bd took 14,148 s.
Its course was this:

- synthesis of both levels, layouts to GDS and the hand-off views: 14
  minutes
- then four chains side by side:
  - the whole sign-off run of the engine (53 minutes, ``-j 8``), then that
    of the top (40 minutes), one at a time, then flat timing and the own
    checks (39 minutes)
  - the final-netlist simulations at both corners (the scan shifts took
    2,688 s slow and 2,509 s fast)
  - the strict antenna check of the top's GDS (5,317 s) and its
    minimum-area check
  - the engine's antenna (2,703 s) and minimum-area checks, with the refusal
    cases of both

The layouts came out those of the working tree: the DEF files and routed
netlists of both levels are the same bit for bit as those of trial 3
(section 1.3) and of the engine of commit 40ea3fd. The engine's sign-off
wrote the same figures as the record of 40ea3fd, so its rows in
runs/signoff.csv did not change.

The top's trial of the kit's extra DRC rules (section 5) ran at the lowest
priority throughout.

3.2 Sign-off
------------

The sign-off results are given in the following table. Excerpts are in
runs/signoff/, files ``*-clean-signoff-2026-12-26.txt``.

=========  =========================  ==========================================
Level      Verdict                    Figures
=========  =========================  ==========================================
tf_engine  SIGNOFF PASS, 29 checks,   setup +0.235 ns, hold +0.129 ns, mutants
           the record written         26 of 30, 89.6 mW, drop 0.066%, die
                                      3.111 mm2
tf_top     SIGNOFF PASS, 30 checks,   setup +0.389 ns, hold +0.105 ns, mutants
           the record written         26 of 30, 384.4 mW, drop 0.74% VDD and
                                      0.83% VSS, die 16.70 mm2
=========  =========================  ==========================================

A later run of the top with ``--release``, in the working tree on the same
layouts, passed with 31 checks. It compared 21 of 21 figures with this
record (excerpt ``tf_top-release-margins-2026-12-26.txt``).

3.3 Own checks
--------------

Every own check of the run passed. The figures are these:

- flat timing: 90 of 90 figures pass
  - setup +0.198 ns (slow), bound inside the engines
  - hold +0.100 ns in the functional mode (fast), on the TAP's status
    synchronizer
  - hold +0.047 ns in shift (fast), at ``cfg_rdata[24]``
  - insertion 3.50 to 4.06 ns, skew 0.559 ns slow and 0.250 ns fast
- scan shift of all 4 engine and 20 top chains
- power at the slow corner: full load 259.5 mW, partial load 31.1%, idle
  8.3%
- drop split: 0.711% at 1.25 times full load
- SRAM enables: none without an access
- clock gating 87.1%, TopMetal2 spacing, four-state reset (1,112 passed),
  surviving mutants
- final-netlist runs with SDF at both corners, with their refusal cases
- strict antenna: 0 markers on both GDS files, with its refusal cases
- minimum area: both levels pass, with its refusal case

The shift-mode figure repeats section 1.1's cause on the register port's
outputs. In shift those outputs are timed on ``clk_test``, whose
mean-arrival register flat timing also finds inside an engine. Trial 3 had
read +0.106 ns there on the router's extraction, which sign-off's
fast-corner parasitics (0.88 times the nominal capacitance) do not give.
Section 4 holds the change.

4 The release top: trial 4
==========================

4.1 Change
----------

In shift, the repair also takes ``cfg_rdata`` and ``cfg_ack``, with 0.20 ns
beyond their minimum output delay on ``clk_test`` (commit 3acff98). The
setting became a list of entries: mode, clock, extra hold and ports. The
top's layout ran again from its floorplan in a working tree with the
engine of commit 40ea3fd. Placement and global route came out as in
trial 3. The clock tree ended at +0.166 ns and +0.100 ns, and the routed
layout at +0.381 ns and +0.103 ns, with 0 router violations, antennas and
wiring faults.

4.2 Sign-off
------------

The whole sign-off run with ``--record`` passed with 30 checks (excerpt
``tf_top-margins-2026-12-26.txt``). Its figures are these:

- setup +0.358 ns and hold +0.105 ns over every mode and corner
- mutants 26 of 30
- 384.4 mW
- drop 0.74% VDD and 0.83% VSS
- die 16.70 mm2

A first start of this run was stopped at its LVS check. The working
tree's build held the clean checkout's engine report, whose GDS differs
from the working tree's engine GDS in the date fields of its headers.
Sign-off then finds nothing that shows the engine clean (``lvs``: "nothing
shows that this macro is clean"). The run was started again with the
engine report of the record run of commit 40ea3fd, whose GDS is the one in
the tree.

A later run with ``--release`` on the same layout passed with 31 checks,
comparing 21 of 21 figures with this record (excerpt
``tf_top-margins-release-2026-12-26.txt``, 2,125 s).

4.3 Flat timing and own checks
------------------------------

Flat timing on the run's netlists and parasitics passes 90 of 90 figures.
Its figures are given in the following table.

=======  ============  =============  ==============  ==============
Corner   Mode          Setup (ns)     Hold (ns)       Worst hold at
=======  ============  =============  ==============  ==============
slow     func, mbist   +0.198         +0.313          TAP status
                                                      synchronizer
slow     shift         +10.153        +0.313          same
fast     func, mbist   +2.070         +0.100          same
fast     shift         +16.129        +0.100          same
=======  ============  =============  ==============  ==============

Insertion runs from 3.50 to 4.07 ns at the slow corner. Skew is 0.571 ns
slow and 0.255 ns fast.

The own checks on this layout all pass:

- scan shift of the top's 20 chains
- equivalence of the routed netlist to the RTL with its spare cells (122 s)
- final-netlist runs with SDF at both corners, with the refusal cases (the
  scan shifts took 2,605 s slow and 2,416 s fast)
- strict antenna: 0 markers (5,076 s)
- minimum area: every layer passes (smallest own piece 0.1657 um2)
- own power at the slow corner: full load 259.5 mW, partial load 31.1%,
  idle 8.3%
- drop split: 0.711%
- SRAM enables, clock gating 87.1%, TopMetal2 spacing, four-state reset
- floorplan check: 39 passed, the top's rows as a whole open (57.4%,
  listed); islands at most 69.7% after hold repair
- stage checks

The surviving mutants were not run again, as the RTL and the benches are
those of the clean-checkout run. The engine's own checks are those of that
run too.

5 Trial of the kit's extra DRC rules on the top
===============================================

A copy of the top's sign-off configuration with ``decks.extra_rules =
true`` ran ``--only drc`` with its own output folder. It ran at the lowest
priority on copies of trial 3's GDS files, from 09:19 to 13:12 UTC
(13,999 s). The check's run of the main and back-end rules passed. The
deck of extra rules had not finished after 180 minutes, sign-off's limit,
and the check reports an error, so the trial did not pass. The machine ran
the clean checkout's ``make signoff`` and the whole runs of section 4
beside it, which took every core. The extra rules on the release top
therefore remain untried to the end.

6 CI
====

The CI run of commit 6096110 failed. Every step passed but two:

- ``ci-power``, which stopped on "No space left on device" while writing
  the top's SPEF
- ``ci-ir-split``, which needs ``ci-power``'s figures

The run took 2,099 s of wall time, and its steps add up to 5,440 s. The
longest step was ``ci-bench`` (1,504 s), on which ``ci-power`` waits. The
machine's disk then held 103 GB of the working caches: old layouts, the
clean-checkout build of release 1.1 and the simulators' caches. These were
removed before this work, and again before landing.
