=======================================================
2026-12-25: SRAM models with the BIST_EN switching rule
=======================================================

1 Models
========

``models/`` holds behavioural models of the two SRAM macros,
``RM_IHPSG13_1P_256x32_c2_bm_bist`` and ``RM_IHPSG13_2P_256x32_c2_bm_bist``.
Each has the module name and the port list of the kit's model and was
written from the kit's datasheets. In legal use they behave as the kit's
models do. ``x_BIST_EN`` selects the functional pins when low and the BIST
pins when high, the clock included. A port reads, writes under its bit mask,
writes through (the merged word is stored and delivered) or does nothing, as
the operation tables give it, and its output holds its value when it does
not read. ``x_DLY`` is not used. The array and the output register have no
initial value, as in the kit's models, so they start unknown in four states
and as the start option of Verilator sets them.

The two ports of the two-port macro share the array with no conflict
handling. A read beside a write of the same address at the same edge returns
the old word, and of two writes of one address at one edge the word of
port B is kept, whatever the masks. The kit's model does the same in
Verilator and in the project's four-state simulator (section 3.1).

2 Switching rule
================

The datasheets allow no read, write or write-through in the cycle before and
in the cycle after a change of ``x_BIST_EN``. The models take an access at
the last edge of the port before a change, or at the first edge after it, as
illegal and make its result wrong, as the following table gives. An enable
on the side of the port that ``x_BIST_EN`` does not select makes no access
(as the operation tables say), so it changes nothing.

=============  =========================================  ==========================================
Access         At the last edge before a change           At the first edge after a change
=============  =========================================  ==========================================
Read           output turns to the inverse of the word    output is the inverse of the stored word
               at the moment of the change
Write          stored word turns to the inverse of the    inverse of the meant word is stored
               meant word at the moment of the change
Write-through  both of the above                          both of the above
=============  =========================================  ==========================================

The meant word of a masked write is the merged word, and all 32 bits of it
are inverted. Each port counts the changes of its ``x_BIST_EN`` in a process
that wakes on both of its edges, so a change acts in its own time step and
not at the next clock edge. Each clock edge of the port takes a copy of the
count. The output is the read word with all bits inverted while the count
differs from the copy of a legal read's edge, so a read at edge t whose
``BIST_EN`` register changes just after t is inverted before the capture
flop samples it at t+1. A legal write followed by a change is undone by a
nonblocking write of the inverse of the word kept at its edge, which lands
after the write in either process order. The copy used by the output is
taken with a nonblocking assignment, so that the output does not move at the
edge itself. The models call no system task and draw no random number.

Nothing is kept past the next edge of the port, which takes fresh copies.
Only the corrupted data itself stays, in the array or in the held output,
until it is written or read again. This covers the random starts, in which
``BIST_EN`` can change with enables high before the first reset.

3 Results
=========

The models of the following table were used for every result below.

=======================================  ============================
File                                     SHA-256, first 16 digits
=======================================  ============================
``RM_IHPSG13_1P_256x32_c2_bm_bist.v``    ``7aac0d9d93003f00``
``RM_IHPSG13_2P_256x32_c2_bm_bist.v``    ``f1bb5ba48d0678f9``
=======================================  ============================

The RTL, the benches and ``tests/cases`` were taken from commit ``2b61ebf``
into ``build/models/src``, because other work was changing the tree. The
bench files of ``design.json`` at that commit are ``tb/tf_tb_pkg.sv`` and
``tb/tf_top_tb.sv``. Everything ran on cores 0 to 2. The scripts, the
copied tree and all logs are in ``build/models``, which is not committed.

3.1 Direct bench
----------------

``build/models/sram_models_tb.sv`` drives both models through flops, as the
design does, with the read data captured one edge after the access. It
checks legal writes, masked writes, reads and the held output, and then
every case of section 2 on port A of both macros and on port B, once through
the functional pins and once through the BIST pins. It also checks two
changes in one cycle and that a change of one port's ``BIST_EN`` leaves the
other port alone. A second mode drives 4,000 cycles of random legal traffic
on 16 addresses, so that the ports of the two-port macro often meet, with
``BIST_EN`` changes between quiet edges, and prints the outputs every cycle.
The results are given in the following table.

==========================  ======================  ======================
Run                         Verilator               Four-state simulator
==========================  ======================  ======================
Checks, own models          105 passed, 0 failed    105 passed, 0 failed
Checks, kit's models        51 passed, 54 failed    51 passed, 54 failed
Traffic, own against kit    4,003 lines, equal      4,003 lines, equal
==========================  ======================  ======================

The 54 checks that the kit's models fail are the cases of section 2.

3.2 Twelve runs in Verilator
----------------------------

The bench was built as follows, once with the kit's SRAM models (the two
macro files and the two core files) and once with ``models/``, and run from
the copied tree as ``bench +verilator+seed+1 PLUSARGS +period_ns=6.25`` for
each line of ``design.json`` ``"bench"`` ``"plusargs"``.

::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      --x-initial unique --x-assign unique --top-module tf_top_tb -j 3 --Mdir OBJ -o bench \
      FILES_OF_DESIGN_JSON tb/tf_tb_pkg.sv tb/tf_top_tb.sv SRAM_MODELS \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
      -v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

All twelve runs ended in BENCH PASS with both model sets, and every log was
equal to the kit's apart from the run time. A second pair of builds added
``build/models/digest.sv``, which folds the output of every macro at each of
its clock edges, and the six output ports of ``tf_top`` at each
``clk_main`` edge, into a digest printed at the end. All 29 digests of all
twelve runs were equal to the kit's.

The runs of the following table started from random values
(``+verilator+rand+reset+2``, seeds 1 to 3) and from all ones
(``+verilator+rand+reset+1``). All 20 runs ended in BENCH PASS with the own
models. Their logs and output digests were equal to the kit's, and so were
the digests of the macros from all ones. From random values the digests of
all 28 macros differ between the two sets. The digest takes each output
from the first edge on, while it still holds its random start value, and the
two models start different variables, which is taken to be the cause (not
traced further).

===================  ============  ==================
Run                  Starts        Own models
===================  ============  ==================
workload             4             4 BENCH PASS
bist_reg             4             4 BENCH PASS
bist_tap             4             4 BENCH PASS
reset_test           4             4 BENCH PASS
reset_all, seed 3    4             4 BENCH PASS
===================  ============  ==================

A build took 2 min 36 s (own) and 4 min 18 s (kit) on three cores. The
twelve runs took 10 s three at a time, the longest being params at 8.4 s,
and the 20 runs from random starts took 3 s.

3.3 Mutant 17
-------------

``build/models/make_m17.py`` copied the RTL and applied mutant 17 to engine 2
alone. ``tf_mbist`` was copied as ``tf_mbist_m17``, in which ``bist_en`` is
cleared in STATE_DRAIN and no longer in STATE_EXIT (the state whose code
differs from STATE_EXIT in bit 1), and ``tf_engine`` was copied as
``tf_engine_m17`` for ``u_engine2``. The RTL's assertions were left out with
``--no-assert``, which the bench does not need because it has none. A bound
monitor counted the cycles in which the mutant acts. The results are given
in the following table.

==========  ====================  =====================================================================
Run         Kit's models          Own models
==========  ====================  =====================================================================
idle        BENCH PASS, acts 1    BENCH FAIL, 2 errors, STATUS ``0000040e``
bist_reg    BENCH PASS, acts 1    BENCH FAIL, 3 errors, STATUS ``0000040e``, BIST_STATUS ``01001110``
bist_tap    BENCH PASS, acts 1    BENCH FAIL, 4 errors, STATUS ``0000040e``, BIST_STATUS ``01001110``
9 others    BENCH PASS, acts 0    BENCH PASS, logs equal to the kit's
==========  ====================  =====================================================================

Bit 10 of STATUS is the BIST failure of engine 2, for example::

    [57356000] ERROR BIST through the register port failed, STATUS 0000040e
    [57356000] ERROR engine BIST failure after BIST through the register port, STATUS 0000040e
    [63484000] ERROR BIST_STATUS 01001110 after BIST through the register port

3.4 Four-state runs
-------------------

The twelve runs were made in the project's four-state simulator through
``simulate_four_state`` of ``tools/tools.mk``, called from
``build/models/four_state.mk``, with the kit's cell models and either SRAM
model set. All twelve ended in BENCH PASS with exit 0 with the own models,
and every log was equal to the kit's, also with the digests of section 3.2
(``build/models/digest4.sv``, which folds unknown bits apart). The twelve
runs took 24 s three at a time, from 1 s (idle) to 9 s (params).

In this simulator the RTL's assertions only report. Mutant 17 with them in
place gave six assertion reports in each of idle, bist_reg and bist_tap with
both model sets. The bench ended in BENCH PASS with the kit's models and in
BENCH FAIL with the own models, with the same errors as in section 3.3.

The routed netlists of the top and the engine, copied from ``build/layout``
at the time, were also run at zero delay with ``tb/tf_final_tb.sv`` through
``simulate_final`` with no corner. bist_reg (10 passed, 0 failed, 18 s) and
bist_tap (32 passed, 0 failed, 21 s) passed with the own models, with logs
equal to the kit's.

4 Differences from the kit's models
===================================

The models have no specify block and no ``FUNCTIONAL`` switch, so they serve
zero-delay simulation only. A run with SDF (``scripts/final_sim.mk`` at a
corner) finds no timing in them and must keep the kit's models. The array is
written by the clock process and by the change process, which Verilator
reports as MULTIDRIVEN. The models turn that message off around the array.
An unknown ``x_BIST_EN`` counts as a change on each of its edges. An enable
of the side that is not selected makes no access, so the models leave it
alone even beside a change, where the datasheet forbids it too.

5 Not checked
=============

The sign-off was not run with the models. Its gate-level runs in Verilator,
from its own flattened netlists and random starts, were not repeated. No
mutant other than 17 was tried. The four-state mutant runs kept the RTL's
assertions.
