===============================
Rakaposhi-TF: release notes
===============================

1 Release 1.3
=============

Release 1.3 mends two faults of memory BIST in the top's RTL and signs the
top off again. The engine's RTL, flow and layout are those of release 1.2.
The figures come from a clean checkout whose build folder started empty:
the engine's whole sign-off run with ``--record`` of ``make signoff`` at
commit ca33c90, and the top's whole runs with ``--record`` and then
``--release`` and its own checks at commit 5b6ede0 in the same checkout (record 2026-12-27-bist.rst,
excerpts in runs/signoff/).

The sign-off results are given in the following table.

=========  ==========================================  ====
Level      Whole run                                   Open
=========  ==========================================  ====
tf_engine  SIGNOFF PASS, 29 checks, the record         none
           written; setup +0.235 ns, hold +0.129 ns,
           mutants 26 of 30, drop 0.066% at 89.6 mW,
           die 3.111 mm2
tf_top     SIGNOFF PASS, 30 checks, the record         none
           written, and 31 in a run with --release;
           setup +0.401 ns, hold +0.117 ns,
           mutants 26 of 30, drop 0.74% VDD and 0.83%
           VSS at 385.0 mW, die 16.70 mm2
=========  ==========================================  ====

The changes from release 1.2 are these:

- Memory BIST enters under any hit traffic. A hit dropped while intake was
  stopped kept its calibration unit busy, and the top waits for 12 quiet
  cycles, so a hit every 12 cycles or more often held BIST at its entry.
- ``BIST_STATUS`` reads 0x00, 0x01 or a whole result, never a mix. The
  register file changes the status one part at a time, 16 cycles apart,
  and the TAP takes the result bits with the synchronized done (interface
  specification, section 3). A tester polling through the TAP could read
  done and passed for a failing part before.
- The route stage puts a buffer back at any input port that setup repair
  has left meeting logic directly (on this top, ``rst_test_n``).
- Runs bist_reg and bist_tap end with a BIST under hit traffic. ``make
  unit`` runs the unit benches of calibration, the TAP and BIST, and a new
  bench of the status crossing with skewed wires. It is a CI step.
- The datasheet, interface specification and integration notes correct
  false statements (straddling muons, hits right after reset, IEEE 1149.1,
  the range of ``LANES``) and close gaps found in them, among them the
  register access time, the BIST length and the capture rule of
  ``BIST_STATUS``.

1.1 Open items
--------------

The open items are those of release 1.2 (section 2.1), with their figures
unchanged. The following were not done in this release's work:

- ``make signoff`` did not run whole at the release commit: it ran at
  commit ca33c90 until the top's port-buffer item failed, and the top's
  runs at commit 5b6ede0 were made one by one in the same checkout
- the engine had no run with ``--release`` on this release's bench; its
  layout and figures are those of release 1.2
- CI has not yet run the new step ``ci-unit``; CI passed on the landing
  of release 1.2 (commit 3598b06) in 2,532 s
- the top's trial of the kit's extra DRC rules was not tried again

The weaknesses found in this release's work are these:

- BIST entry has no time limit: it waits for the engines to finish their
  fits and for the segment link to take their segments
- a BIST started within about 10 cycles of the previous end can report an
  engine failure of the previous run
- the BIST tests use one hit stream at a spacing of 8, and the unit bench
  of the status crossing has no metastability model and one clock ratio

2 Release 1.2
=============

Release 1.2 moves both levels to the starting utilization of 62% that the
specification sets, with spare cells, and signs them off again. The RTL
and the testbench are those of release 1.1. Release 1.1 stays buildable
from its commit, 51e3332.

The figures come from these runs:

- the engine: the whole sign-off run with ``--record`` of ``make signoff``
  in a clean checkout of commit cf65a46, whose engine layout is that of
  commit 40ea3fd bit for bit
- the top: whole sign-off runs with ``--record`` and then ``--release``,
  one at a time, in a working tree with the flow of commit 3acff98

The records are 2026-12-26-outline.rst and 2026-12-26-margins.rst, with
excerpts in runs/signoff/.

The sign-off results are given in the following table.

=========  ==========================================  ====
Level      Whole run                                   Open
=========  ==========================================  ====
tf_engine  SIGNOFF PASS, 29 checks, the record         none
           written, and 30 in a run with --release;
           setup +0.235 ns, hold +0.129 ns,
           mutants 26 of 30, drop 0.066% at 89.6 mW,
           die 3.111 mm2
tf_top     SIGNOFF PASS, 30 checks, the record         none
           written, and 31 in a run with --release;
           setup +0.358 ns, hold +0.105 ns, mutants
           26 of 30, drop 0.74% VDD and 0.83% VSS at
           384.4 mW, die 16.70 mm2
=========  ==========================================  ====

The changes from release 1.1 are these:

- Starting utilization has one definition, the synthesized cells with scan
  and spare cells over the rows of the floorplan before any placement
  repair (datasheet, section 10). The floorplan check measures it on the
  floorplan database and holds the engine's rows and each main region of
  the top to 60% to 64%, and the islands to 80% after hold repair. It
  failed on the layouts of release 1.1 (engine 65.2%, top without main
  regions) before the outlines changed.
- The engine's outline follows from 62%: 1645.92 x 1890.00 um (3.111 mm2),
  rows at 62.1%. Its hit buffers' clocks hang one tree level up.
- The top's units are assigned to strips by hierarchy. The north strip's
  main region holds the north units at 61.3% and a corner region the TAP,
  the clock multiplexers and two reset synchronizers at 61.9%. The links of
  E0 and E3 stand in islands, one a stage, with islands for repeaters and
  the clock gates of E0 and E3, and the rest of the west and south strips
  has no rows. The regions hold through global placement only. The scan
  enable runs up the west strip on a trunk of buffers, and the chains are
  stitched after timing-driven placement. The hit pins lie beside the north
  strip. The die is 3663.84 x 4557.42 um (16.70 mm2).
- Spare cells at 1% of each level's cells, in clusters of 13 gates and
  flops with their inputs tied low (integration notes, section 8).
- The routing stage asks for 15% over each thin layer's minimum area. A new
  check, ``make min-area``, holds each level's own metal to 10% over it.
  The top's pins are drawn 0.84 um long, since an unread pin without a wire
  kept only the minimum area.
- The calibration SRAMs' clocks hang three tree levels up. The top's
  layout repairs the segment outputs, and in shift the register port's
  outputs too, for 0.20 ns more hold than their constraints ask. Flat
  timing reads those outputs against a register inside an engine, which
  shares less of the clock tree with them than the top's own reference.
- Every engine strap column of the top carries a row of cuts at each end,
  which sign-off's drop analysis needs to feed the south engines from the
  south.
- The strict antenna check holds each rule's own limit, without the 1.1
  allowance.
- CI runs its steps side by side on their own CPU sets and prints the time
  of each. ``make signoff`` runs the sign-off runs, the final-netlist
  simulations and the two antenna checks side by side. The open items
  move to ``tb/pending``.

2.1 Open items
--------------

Every open item is listed in ``tb/pending``, with its figure. They are
given in the following table.

=============================  =================================================================
Item                           Figure and cause
=============================  =================================================================
Engine global-route overflow   112 tracks at single gcell edges; 0 violations after detailed
                               routing
Top's rows as a whole          57.4% against 62%; the islands hold the reserve for repair, the
                               clock trunk and hold repair
=============================  =================================================================

The following were not done in this release's work:

- ``make signoff`` from a clean checkout ran at commit cf65a46 (8,766 s,
  both levels SIGNOFF PASS), not at the release commit, whose top layout
  also repairs the register port's outputs for hold in shift
- CI of the parallel steps has not yet passed; its last run failed on a
  full disk at the power step
- the typical corner of the own power table was not run on the release
  layouts
- the top's trial of the kit's extra DRC rules stopped at sign-off's
  180-minute limit before the extra rules had finished; the engine's trial
  passed with 0 markers

3 Release 1.1
=============

Release 1.1 is signed off at both levels. Its RTL is that of release 1.0.
The layouts were changed at three faults' causes, the sign-off's bench runs
use the project's own SRAM models, and two own checks were added. Its
figures come from whole sign-off runs of both levels, one at a time, in the
working tree of commit 0bee5c6 on the layouts of commit 0064365 (record
2026-12-25-second-signoff.rst, excerpts in runs/signoff/).

The sign-off results are given in the following table.

=========  ==========================================  ====
Level      Whole run                                   Open
=========  ==========================================  ====
tf_engine  SIGNOFF PASS, 29 checks and the record;     none
           setup +0.220 ns, hold +0.138 ns, mutants
           26 of 30, drop 0.070% at 89.8 mW
tf_top     SIGNOFF PASS, 30 checks and the record;     none
           setup +0.368 ns, hold +0.100 ns, mutants
           26 of 30, drop 0.924% at 386.4 mW, DRC,
           LVS, levels, goals (die 16.10 mm2)
=========  ==========================================  ====

The changes from release 1.0 are these:

- The read capture flops of every SRAM stand over their own pins, at both
  levels, and the engine's hit buffers sit at its west and east edges
  (datasheet, section 10.1). The engine's placement slack went from
  -0.038 ns to +0.172 ns and its global-route overflow from 469 to 38
  tracks (record 2026-12-25-capture.rst).
- The top rebuilds the fanout tree of the BIST data register after
  placement and raises its calibration SRAMs' clocks up the tree, as the
  engine does for its stores.
- Both sign-off configurations name the project's SRAM models
  (``models/``), which enforce the datasheet's rule that no access may fall
  next to a change of BIST_EN. The top's mutation test then catches 26 of
  30 (record 2026-12-25-sram-models.rst).
- ``make survivors`` runs the top's remaining surviving mutants through
  every bench run, and ``make antenna`` runs a strict antenna deck on both
  GDS files (records 2026-12-25-survivors.rst and 2026-12-25-antenna.rst).

3.1 Open items
--------------

Every open item is listed in ``signoff/pending``, with its figure. They are
given in the following table.

=============================  =================================================================
Item                           Figure and cause
=============================  =================================================================
Global-route overflow          engine 38 tracks, scattered; top 191 tracks, 166 on Metal2 in the
                               west strip; 0 violations after detailed routing
Top's own rows                 43%, 43% and 5% full against 62%, strips sized by crossing nets
=============================  =================================================================

3.2 Known limits
----------------

Full load reads 386.4 mW at the typical corner in sign-off and 324.3 mW in
the own tables, which annotate every net of the routed netlists; the
difference lies in the flops' internal power, which the two tools price
differently for the same pin activity. Fits within about 1 pu of a window
boundary can be sent by both windows or by neither (datasheet, section 11).
The kit's extra DRC rules are not in the sign-off configurations; a trial
with them passed at both levels, with three Metal2 pieces in the engines'
outermost rows that meet the minimum area by only 0.0009 um2 (record
2026-12-25-clean-signoff.rst). The density rules were not run. The
project's SRAM models have no timing, so the SDF runs use the kit's models.
Both levels also passed a run with ``--release`` (top 31 checks, engine
30).

3.3 Clean checkout
------------------

One ``make -k signoff`` from a clean checkout of commit 79d07bd, with an
empty build folder, rebuilt both levels to GDS with the same DEF files and
netlists as the runs above, ended SIGNOFF PASS for the engine (30 checks)
and the top (31 checks), and passed every own script that it runs, the
strict antenna check included (record 2026-12-25-clean-signoff.rst).

4 Release 1.0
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

4.1 Open items of release 1.0
-----------------------------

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

4.2 Known limits of release 1.0
-------------------------------

Full load reads 384 mW at the typical corner in sign-off and 321.6 mW in
the own tables, which annotate every net of the routed netlists; the
difference lies in the flops' internal power, which the two tools price
differently for the same pin activity. Fits within about 1 pu of a window
boundary can be sent by both windows or by neither (datasheet, section 11).
The kit's extra DRC rules and density rules were not run.

The engine's release run (``signoff run --release``) ended SIGNOFF PASS
with 30 checks, on the final bench (excerpt in runs/signoff/). The top was
given no release run, since it is not signed off.
