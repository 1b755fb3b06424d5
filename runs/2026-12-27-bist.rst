===================================================================
2026-12-27: memory BIST under hit traffic and its status at the TAP
===================================================================

Two faults of memory BIST needed an RTL change to the top. Both are mended
in commit 454edd8, with the tests of commit 0736143, and the top was laid
out again from the new RTL. The engine's RTL and flow are unchanged.

1 BIST under hit traffic
========================

A hit every 12 ``clk_main`` cycles or more often held BIST at its entry for
as long as the hits came. The calibration unit's ``busy`` counted a hit in
its input register also when intake was stopped and the hit was only
counted in ``HITS_STOPPED``. The top's BIST idle needs every calibration
unit, the dispatcher and the engines quiet for 12 cycles in a row, so each
dropped hit restarted the count. ``busy`` now counts such a hit only when it
is looked up, that is with intake running and no register access on the
SRAM.

The test ends runs bist_reg and bist_tap with a BIST under one hit every
8 cycles on stream 0, to wires that the run has not calibrated. In bist_tap
``CONTROL.RUN`` is cleared first and BIST is started through the TAP. The
hits start 16 cycles before the register write in bist_reg, because with
hits from the acknowledge on the quiet cycles before the start already let
the old RTL enter (both RTLs passed that form of the input in this bench).

============  ==========================================  ==========================================
Run           RTL of commit 0736143                       RTL of commit 454edd8
============  ==========================================  ==========================================
bist_reg      FAIL: not done after 13,824 cycles of       PASS: BIST took 2,560 to 2,648 cycles,
              hits, STATUS 0x001                          333 hits, HITS_STOPPED +330, MASKED +3
bist_tap      FAIL: not done after 13,824 cycles of       PASS: BIST took 2,502 to 2,899 cycles,
              hits, STATUS 0x001                          375 hits, HITS_STOPPED +375
tf_calib_tb   FAIL: busy in 70 cycles of hits with        PASS
              intake stopped
============  ==========================================  ==========================================

The two runs now take 0.61 s and 0.72 s (0.42 s and 0.58 s before); all
twelve runs take 10.4 s.

2 BIST status at the TAP
========================

``tf_regs`` registered the status word and the TAP took its eight bits into
``clk_test`` through eight separate two-flop synchronizers. The word changes
several bits on one ``clk_main`` edge at the start and at the end of BIST,
and the bits run several millimetres to the corner region. With skew
between them a capture could read a mix, among them done set with fail
clear for a failing BIST. The sign-off configuration waived the crossing as
a plain synchronizer, read "long after the bits settle", which a polling
tester does not give.

The fix keeps the ports. The register file changes the word one part at a
time, each only after the previous change has stood for 16 ``clk_main``
cycles (100 ns, against the crossing's bound of 6.25 ns): at a start busy,
then done, then the result bits; at the end the result bits, then done, then
busy. The TAP loads the result bits once, on the cycle after the
synchronized done rises, and shows them only while it stays high; otherwise
it shows busy alone. A capture therefore reads 0x00, 0x01 or a whole result.
The crossing's reason in the sign-off configuration and interface section 3
say so.

The new unit bench ``tf_bist_status_tb`` joins ``tf_regs`` and ``tf_tap``
with a wire delay of its own per bit (done 0.3 ns, busy 2.0 ns, fail 5.5 ns,
cleared 4.0 ns, engine flags 1.0 to 6.0 ns), and runs 846 BIST trials whose
start and end are placed at every ``clk_main`` offset and phase against a
TAP that polls without pause. The following lines are from its logs.

::

  RTL of commit 0736143
  ERROR: ... capture at 1825760.813 ns read 0a, allowed: 01 0e, STATUS changed 85.313 ns before, done and passed for a failing BIST
  trials 846, captures 8476: reset 14, running 4131, passed 1429, failed 2851
  captures outside the contract 51, of them late 0, done and passed for a failing BIST 7
  BENCH FAIL

  RTL of commit 454edd8
  trials 846, captures 8476: reset 14, running 4217, passed 1432, failed 2800
  captures outside the contract 0, of them late 0, done and passed for a failing BIST 0
  BENCH PASS

The first form of the bench held the result to 20 ``clk_main`` and 4
``clk_test`` cycles after ``STATUS.BIST_DONE`` and failed on the new RTL
with 13 late captures (at most 300.3 ns). That figure had not been derived. A change
of the word waits up to 17 cycles for the previous one, and an engine flag
can change a few cycles before the end, so done can rise up to 34 cycles
after ``STATUS.BIST_DONE``, and the TAP shows it at the fourth ``clk_test``
edge after that. Interface section 3 now gives 35 and 4 cycles, and the
bench holds that bound.

``tf_tap_tb`` follows the new capture rule and failed with 7 errors on the
old RTL. ``make unit`` runs the four unit benches and passed 1 of 4 on the
old RTL and 4 of 4 on the new. It failed as it should on a bench with an
early ``$finish`` and on a missing RTL folder. It is a CI step.

3 Register access time
======================

Interface section 1.3 said "about 6 ``clk_cfg`` cycles". The bounds were
read from the port's structure and measured in all twelve runs with a
monitor bound into a copy of the bench outside the repository, counted from
the first ``clk_cfg`` edge that sees ``cfg_req`` to the edge that sees
``cfg_ack``.

=================================================  ========  ==================
Access                                             Measured  Stated bound
=================================================  ========  ==================
any access, resets released                        10        10
engine status word, ``reg_req`` to ``ack_level``   17 main   --
pending across or made during a reset, counted     9         11
from the resets' release
=================================================  ========  ==================

In the bench ``clk_cfg`` edges fall on ``clk_main`` edges, so each
synchronizer misses the edge on which its input changes. That is its
latest case, so the measured 10 is the structural worst for the slowest
access, the engine status word. After a reset the old access on the main
side can still take a few ``clk_main`` cycles, which the stated 11 allows.

4 Layout
========

The engine was rebuilt from committed files and its stages read as before
(routed +0.232 ns setup, +0.135 ns hold). The top was laid out from the new
RTL with the flow of release 1.2. The following table gives its stages
beside release 1.2's.

==========  ============================  ============================
Stage       Release 1.2 (commit 3acff98)  This top (commit 454edd8)
==========  ============================  ============================
place       +0.045                        +0.050
groute      +0.318, overflow 0            +0.316, overflow 0
cts         +0.166, hold +0.100           +0.001, hold +0.100
route       +0.381, hold +0.103           +0.222, hold +0.104
cell area   1.149 mm2                     1.147 mm2
==========  ============================  ============================

The worst path at the clock tree and after routing is the input budget of
``seg_ready`` to the merge unit's clock gates, which the clock tree clocks
early. Flat timing on the flow's own netlists and extraction passed 90 of
90 figures: setup +0.232 ns (slow), hold +0.117 ns (fast). The routed
netlist is equivalent to the RTL (76 s).

``make signoff`` in a clean checkout of commit ca33c90, with its build
folder empty, rebuilt both layouts bit for bit as above, and the engine
passed its whole sign-off run with ``--record`` (29 checks) and its strict
antenna (0 markers, 2,344 s), refusal and minimum-area checks. The top's
run failed one item of its electrical check::

  FAIL  electrical   27 of 28 items passed, 270 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_test_n

Setup repair at placement (2,406 buffers removed) had taken out the input
buffer that ``buffer_ports`` puts at ``rst_test_n``. Repair then gave the
port a load-splitting buffer and left the TAP's two reset synchronizer
flops on the port's own net. The netlist of every stage from placement on
showed the same. The route stage now puts a buffer back before its last
detailed route, in front of the cells other than buffers, inverters,
delay cells and diodes that a non-clock input port still meets (commit
5b6ede0). On this top it buffers ``rst_test_n`` alone::

  route: port rst_test_n buffered by port_buffer_0 in front of 2 cells
  route: 1 port buffers restored

The stages up to the clock tree are unchanged, and the routed figures
read as before (+0.222 ns setup, +0.104 ns hold, 0 router violations, 0
antenna nets). The clean checkout's remaining runs were stopped, and it
was brought to commit 5b6ede0, where make rebuilt the top from the route
stage on, bit for bit the working tree's.

5 Sign-off and own checks
=========================

The following runs were made in the clean checkout, one whole sign-off
run at a time, with the own checks beside them. Excerpts are in
runs/signoff/tf_engine-bist-clean-2026-12-27.txt and
tf_top-bist-2026-12-27.txt.

==========================  ===================================================
Run                         Result
==========================  ===================================================
tf_engine, ``--record``     SIGNOFF PASS, 29 checks; setup +0.235 ns, hold
(commit ca33c90)            +0.129 ns, mutants 26 of 30, 89.6 mW, as in
                            release 1.2
tf_top, ``--record``        SIGNOFF PASS, 30 checks; setup +0.401 ns, hold
(commit 5b6ede0)            +0.117 ns, mutants 26 of 30 (control 17 of 20),
                            drop 0.738% VDD and 0.827% VSS, 385.0 mW, die
                            16.70 mm2, electrical 28 of 28
tf_top, ``--release``       SIGNOFF PASS, 31 checks, the record compared 21
(commit 5b6ede0)            of 21, 1,724 s
flat timing                 90 of 90; setup +0.198 ns (slow), hold +0.114 ns
                            (fast), both inside the engines; insertion 3.36
                            to 3.81 ns, skew 0.458 ns slow and 0.250 ns fast
strict antenna              0 markers; engine 2,344 s, top 4,223 s; refusal
                            cases fail as they should
minimum area                both levels pass, smallest own piece 0.1657 um2
                            against 0.144 um2; refusal case fails
final-netlist runs with     BIST from the register port and the TAP, the TAP,
SDF, slow and fast          scan shift of all 20 chains and the planted stuck
                            bit pass; refusal cases fail as they should
own power, slow corner      259.9 mW full load, partial 31.2%, idle 8.5%;
                            drop split 0.689% against 2%
own power table, typical    323.0 mW full load, partial 31.3%, idle 8.7%
                            (``make power-table``)
other own checks            scan 20 chains, clock gating 87.1%, TopMetal2
                            spacing, four-state reset 1,112 passed, SRAM
                            enables 0, routed-netlist equivalence 69 s,
                            survivors (below)
==========================  ===================================================

``make survivors`` failed at first on every base run of bist_reg and
bist_tap: "2 BISTs seen at the SRAM pins, expected 1". The check counted
one BIST in each of those runs, which now end with the BIST under
traffic. With its count at two (commit d915af8), it passed: 72 runs in
230 s, with mutants 8 and 17 caught by the pin rules in every BIST run and
12, 21 and 23 leaving every output trace unchanged. Its refusal case
passed as well.

6 Not done
==========

- ``make signoff`` did not run whole at the release commit. It ran at
  commit ca33c90 until the top's electrical item failed, and the top's
  runs at commit 5b6ede0 were made one by one in the same checkout.
- The engine had no run with ``--release`` on this release's bench; its
  layout and figures are those of release 1.2, whose release run passed.
- The top's trial of the kit's extra DRC rules was not tried again.

- The entry into BIST has no time limit: it waits for the engines to finish
  and for the link to take their segments. The datasheet now says so; no
  test covers an engine that stays busy.
- Test 1 uses one stream at a spacing of 8, and its bound through the TAP
  is one poll (about 147 cycles) coarse.
- ``tf_bist_status_tb`` has zero delay and no metastability model, one
  clock ratio and one set of wire delays, and tries each reset once.
- A side trial with a copy of ``tf_bist_status_tb`` showed engine failure
  flags carried into a BIST started within about 10 cycles of the previous
  end. The RTL reads the same way: ``tf_regs`` takes the engines' done and
  fail flags outside ``bist_en``, and the engines drop them only after
  ``bist_run`` has fallen and crossed the links. A start in that time, for
  example a register write sent without waiting for done, can report an
  engine failure of the previous run. It was not mended here (issue 21
  asks for no other change) and is listed in the README.
