==============================================================
2026-12-25: memory BIST and test access on the routed netlists
==============================================================

Runs
====

The routed netlist of ``tf_top`` with its four routed ``tf_engine``
instances was simulated with the kit's cell and SRAM models and the SDF of
the final layouts of commit 842961f, at the slow corner (late values) and
the fast corner (early values), with ``make final-sim-quick``. The SDF is
written from each level's final database after extraction
(``scripts/final_sdf.tcl``); the top's file leaves out the engine cells,
which their own files annotate. Every cell and timing arc of both levels
was annotated. A run fails on any timing-check miss after 200 ns, except a
recovery or removal miss at the first two stages of a reset synchronizer,
which take the asynchronous release by design (two at engine 0 in the slow
runs).

Results
=======

The runs and their results are given in the following table.

==================  ======  ===================================================  ========
Run                 Delays  What it checks                                       Result
==================  ======  ===================================================  ========
bist-reg            slow    BIST of all 28 macros from the register port,        10 of 10
                            result and status read back at the ports
bist-reg            fast    same                                                 10 of 10
bist-tap            slow    BIST started and read through the TAP                32 of 32
bist-tap            fast    same                                                 32 of 32
tap                 slow    IDCODE, BYPASS, the BIST instructions, TAP reset     25 of 25
                            by ``rst_test_n`` and by five TMS cycles high
tap                 fast    same                                                 25 of 25
bist-fault          none    a store macro of engine 2 with read bit 13 stuck     10 of 10
                            at 0 (model in tests/models/): reported failing
refusal-bist        none    the faulty netlist with a clean result expected      refused
refusal-tap         slow    a wrong IDCODE expected                              refused
refusal-scan        none    a chain table with chain 0 taken as inverting        refused
==================  ======  ===================================================  ========

Some lines of the slow BIST and the fault run:

::

    STATUS 0000000a, BIST_STATUS 00001010
    u_engine2.u_store.g_sram[1]...: BIST read of word 0 gave ffffdfff, written ffffffff
    STATUS 0000040e, BIST_STATUS 01001110

Runs on the layouts of 22f5b5a
==============================

``make final-sim-quick`` was run again on the layouts of commit 22f5b5a
(new top grid, same engine), and every run passed as in the table above:
bist-reg 10 of 10, bist-tap 32 of 32 and tap 25 of 25 at both corners,
bist-fault 10 of 10, and the three refusals refused.

Scan shift with delays
======================

Scan shift of all 20 chains with SDF (``make final-scan-slow
final-scan-fast``) was run later on the layouts of commit 22f5b5a (new top
grid, same engine), in 2,710 s at the slow corner and 2,671 s at the fast
one. Each run shifts a random pattern and then 0011 through every chain
with ``test_mode`` and ``scan_en`` high, and checks every bit at the chain's
output at the length that the chain trace gives. Both passed, 20 of 20
chains, with no timing-check miss:

::

    chain 0 length 3097: pass
    final sim: scan-slow 20 passed, 0 failed, exit 0 after 2710 s
    final sim: scan-fast 20 passed, 0 failed, exit 0 after 2671 s

Not checked
===========

The kit's SRAM Liberty
has no arc from the BIST clock to the read data, so the macro model keeps
its default output delay in BIST mode and static timing cannot time that
path either. Both corners share one extraction. The fault runs are at zero
delay. A TAP reset during BIST, a second BIST start while one runs, and
BIST under hit traffic were not simulated on the netlist.
