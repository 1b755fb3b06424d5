========================================================
2026-12-25: output traces of the top's surviving mutants
========================================================

1 Check
=======

With the kit's SRAM models, the sign-off's mutation test of the top caught
25 of the 30 mutants it draws, one short of the 26 needed, and its own
analysis of survivors 8 and 21 stopped at its time limit. ``make survivors``
was written to stand in for that analysis. Since the sign-off configurations
name the project's SRAM models (record 2026-12-25-sram-models.rst), the
sign-off catches mutant 17 as well (26 of 30), and the check now shows what
the remaining survivors 8, 12, 21 and 23 do. It copies the RTL once unchanged and once for each survivor (8, 12, 17, 21 and
23) into ``build/survivors/check/``, applies each mutant to its copy and runs
the twelve bench runs of ``design.json`` on every copy, with
``+period_ns=6.25`` appended as the sign-off does. Every run writes an output
trace of all six output ports, valid or not, at each rising edge of
``clk_main`` from the first edge in reset on. The values are taken at the end
of the time step.

The runs use the project's four-state simulator with the kit's SRAM and cell
models, through ``simulate_four_state`` in ``tools/tools.mk``, two at a time
on cores 0 and 1. A survivor passes a run only when the run exits 0 after
BENCH PASS, its SRAM pin rules are clean (section 2) and its trace equals the
unmutated trace line for line. The unmutated design must pass every run in
the same way. A time-out (600 s), a missing or unparsed trace, a missing
BENCH line, a missing pin rule summary or a missing monitor count fails the
run. A monitor bound to the mutated module counts the clock cycles in which
the mutant acts, so that a mutant which the bench never reaches shows as
such.

Each mutant was applied in the RTL to the one instance that the sign-off
names. Where the module has several instances, the modules on the path from
the top were copied under new names for that instance alone. Every mutant
could be limited to its instance, as the following table shows.

======  ====================  ==============================================  ==================================
Mutant  Sign-off's line       Edit                                            Instance
======  ====================  ==============================================  ==================================
8       tf_hit_buffer.sv:54   bank 1 request held at 1 in the read branch     ``u_engine0.u_hit_buffer``
12      tf_hyp_store.sv:145   group 19 offered as group 23                    ``u_engine0.u_store``
17      tf_mbist.sv:275       BIST_EN lowered in STATE_DRAIN instead of       ``u_engine2.u_mbist``
                              STATE_EXIT
21      tf_top.sv:193         ``bist_active`` held at 1                       top (one instance)
23      tf_clock_gate.sv:13   SCE of the gate held at 1, applied in           ``u_clk_rst.g_engine_gate[2]``
                              ``tf_clk_rst`` at generate index 2
13      tf_tap.sv:48          ``tap_tms`` taken as 1 in Test-Logic-Reset      ``u_tap`` (refusal case)
======  ====================  ==============================================  ==================================

2 Probes
========

The trace and the SRAM pin rules are probes of this check alone, and the
sign-off's testbench carries neither of them. An earlier version placed both
in ``tb/`` (the trace opened with ``$fopen``, the pin rules bound into the
macro modules and armed by the bench). The sign-off's design check failed on
that bench, because its rules allow a testbench neither to write files nor to
reach inside the design, so ``tb/`` was restored to its committed state. The
probes are now kept in ``tests/survivors/`` and listed in
``SURVIVORS_PROBES`` of ``scripts/survivors.mk``, which passes them to the
script. They are compiled after the unchanged bench files of ``design.json``
in this check's builds only. The probe files are listed in the following
table.

==========================  ==========================================================
File                        Contents
==========================  ==========================================================
``tf_survivor_pkg.sv``      arming flag, counters and message limit of the pin rules
``tf_sram_rules.sv``        pin rule checker, bound to ``RM_IHPSG13_1P_256x32_c2_bm_bist``
                            and ``RM_IHPSG13_2P_256x32_c2_bm_bist``
``tf_survivor_probe.sv``    output trace, arming and end-of-run summary, bound to
                            ``tf_top_tb``
==========================  ==========================================================

``tf_survivor_probe`` is connected to the bench's own nets, so it sees the
output ports as the bench sees them (``seg_valid``, ``seg_data``,
``cfg_rdata``, ``cfg_ack``, ``tap_tdo``, ``scan_out``), together with
``clk_main``, ``rst_main_n``, ``test_mode`` and ``scan_en``. It writes the
trace to the file named by ``+trace_outputs=FILE`` with ``$fstrobe``, in the
same format and from the same edge as before. A probe of this check may
write a file, and the script reads the file directly.

The checker follows the ``BIST_EN`` rules of the specification (section 7)
and of ``tf_sram_sp`` (units, section 2.1) at the pins of every SRAM macro,
so it works on the RTL and on flat or gate-level netlists alike. At each
rising edge of ``A_CLK`` it records a violation when a functional enable
(``A_MEN``, ``B_MEN``) is high while that port's ``BIST_EN`` is high, or when
any of the macro's enables is high at the last edge before or the first edge
after a change of ``BIST_EN``. ``tf_survivor_probe`` arms the checkers 32
main cycles after ``rst_main_n``, ``test_mode`` and ``scan_en`` have all gone
low and disarms them as soon as one of them is asserted. The flag is held in
``tf_survivor_pkg`` and moves by a nonblocking assignment, so that a checker
on the same edge reads the value from before it.

The bench no longer counts its BIST starts, so the count is taken from the
pins. Every checker counts the armed rises of its ``A_BIST_EN``, and the
summary takes that count as the number of BISTs. At the end of the run the
probe prints one line and raises ``$error``, which makes the simulator exit
1, when no macro carries the checker, when any rule was violated, when the
macros saw different numbers of rises, or when the armed ``BIST_EN`` changes
differ from 2 x BISTs x macros. The script also holds the count against the
bench's runs, which start one BIST each in idle, bist_reg and bist_tap and
none in the other runs, so that a BIST which never reaches the pins cannot
pass as clean. A run of the unmutated design prints, for example:

::

    SRAM pin rules: 28 macros, 103058 armed edges, 56 BIST_EN changes, 1 BISTs, 0 violations

Mutants 8 and 17 are expected to be caught by these rules. Each of their
BIST runs (idle, bist_reg and bist_tap) passes the check only when the
summary shows at least one violation and the expected BIST, and the run
exits non-zero. Their nine other runs are judged as a survivor's. The bench
itself still ends BENCH PASS in the caught runs, because it does not look at
the macro pins. The pass condition of survivors 12, 21 and 23 is unchanged.

3 Results
=========

The check passes. The SRAM pin rules fail the three BIST runs of mutants 8
and 17, and the nine other runs of each keep BENCH PASS, clean pin rules and
the unmutated trace. Survivors 12, 21 and 23 passed every run. No mutant
changed a single line of output trace in any of its 60 runs. Mutant 12 never
acted, because no run has groups 0 to 18 of engine 0's store in use at once,
so its result says nothing of its effect. The results of ``make survivors``
are given in the following table.

======  ============  ===========  ===================  ==========================================
Mutant  Equal traces  Clean exits  Cycles acting a run  Result
======  ============  ===========  ===================  ==========================================
8       12 of 12      9 of 12      348 to 35,895        caught in its BIST runs by 1,138 to 1,171
                                                        functional enables during BIST at engine
                                                        0's bank 1
12      12 of 12      12 of 12     0                    pass, never acted
17      12 of 12      9 of 12      1 in each BIST run,  caught in its BIST runs at all six macros
                                   0 elsewhere          of engine 2, each with an enable beside
                                                        the fall of ``BIST_EN``
21      12 of 12      12 of 12     5,202 to 358,489     pass
23      12 of 12      12 of 12     4,722 to 281,334     pass
======  ============  ===========  ===================  ==========================================

Some lines of the check's summary (``build/survivors/check/summary.txt``):

::

    survivors: base         params           pass    358489 lines                          36 s  28 macros, 3324032 armed edges, 0 BISTs
    survivors: base         bist_reg         pass     22141 lines                          11 s  28 macros, 242492 armed edges, 1 BISTs
    survivors: survivor 8   idle             caught by 1141 SRAM pin rule errors, first: tf_top_tb.dut.u_engine0.u_hit_buffer.g_bank[1].u_sram.u_macro.u_pin_rules: functional enable during BIST, A_MEN 1 with A_BIST_EN 1; BENCH PASS, exit 1, trace same, active 1411 cycles
    survivors: survivor 12  overflow         same     53721 lines  active       0 cycles     9 s
    survivors: survivor 17  bist_reg         caught by 6 SRAM pin rule errors, first: tf_top_tb.dut.u_engine2.u_hit_buffer.g_bank[0].u_sram.u_macro.u_pin_rules: enable beside a BIST_EN change, A_BIST_EN 1 -> 0, MEN (A_BIST A) 10 -> 00; BENCH PASS, exit 1, trace same, active 1 cycles
    survivors: survivor 21  params           same    358489 lines  active  358489 cycles    82 s
    survivors: 72 runs in 363 s
    survivors: PASS, the SRAM pin rules fail every BIST run of mutants 8 and 17 (idle, bist_reg, bist_tap), whose other runs keep their output traces
    survivors: PASS, mutants 12, 21 and 23 leave every output trace of 12 runs unchanged

Mutant 8 raises bank 1's request in every read-branch cycle without a read,
BIST included, so the macro sees ``A_MEN`` high while ``A_BIST_EN`` is high.
In bist_reg and bist_tap the request is also high at the edge before
``BIST_EN`` rises, once in each. Mutant 17 lowers ``BIST_EN`` in the first
cycle of STATE_DRAIN, while the last March read is on the bus, so
``A_BIST_MEN`` is high at the last edge before the change. The kit's
behavioural models serve both without a change at the ports, which is why
no trace differs.

The wrappers' own assertions (``tf_sram_sp``, ``tf_sram_tp``) fail in the
same runs of this simulator, so the exit code of a caught run does not by
itself show the probes' verdict. The idle runs of the unmutated design and of
mutants 8 and 17 were therefore repeated once by hand with the simulator's
assertions switched off. Both mutants still ended BENCH PASS and exit 1, on
the probe's own error with 1,141 and 6 violations, and the unmutated run
exited 0. The sign-off's mutated design carries none of the wrappers'
assertions, and its bench now carries no pin rules either, so mutants 8 and
17 remain survivors of the sign-off's draw. Only this check shows them
caught.

The move out of ``tb/`` changed no result. The 72 pin rule summaries give
the same macros, armed edges, ``BIST_EN`` changes and violations as the runs
with the rules inside the bench, and the twelve unmutated traces are equal
byte for byte to the traces written by the bench before.

The failure paths of the new arrangement were tried on a copy of
``design.json`` with the idle run alone. A missing probe file stopped the
script before any run. Without the checker every run failed on
``no SRAM macro carries the pin rule checker``, and without the bench probe
every run failed on ``0 SRAM pin rule summaries, expected 1``.

4 Refusal case
==============

``make survivors-refusal`` runs the same comparison for mutant 13, which the
sign-off catches in run reset_test, and passes only when a trace differs. It
passed. The trace changed in 5 of 12 runs (regs, reset_test, reset_all with
seed 3, bist_reg and bist_tap), each first at ``tap_tdo``, and each of these
runs ended in BENCH FAIL:

::

    survivors: refusal 13   reset_test       DIFFERS in 95 lines, first line 72 at 448.533 ns: tap_tdo 1 -> 0; BENCH FAIL, exit 1, 6 errors in the log, first: [1804000] ERROR IDCODE after power-on: read 00000000, expected 10000001, active 5941 cycles
    survivors: refusal 13 changed the trace of 5 of 12 runs
    survivors: refusal case PASS, every mutant changed an output trace

5 Run times and repeatability
=============================

The run times of both targets on two cores of a loaded machine (load average
6 to 8 on 15 cores) are given in the following table.

==========================  ====  ==========  ===========================
Target                      Runs  Wall time   Longest run (params)
==========================  ====  ==========  ===========================
``make survivors``          72    376 s       29 to 82 s
``make survivors-refusal``  24    101 s       21 and 45 s
==========================  ====  ==========  ===========================

The earlier arrangement took 384 s and 111 s for the same targets, so the
probes outside the bench cost no time that the load of the machine did not
hide. The unmutated traces of the two targets were equal byte for byte.

6 Not checked
=============

The mutants were applied in the RTL, not in the sign-off's netlist. The
edits of 12 and 17 follow the reading given with the survivor list (group 19
offered as 23, and the state whose code differs from STATE_EXIT in bit 1,
which is STATE_DRAIN). The trace is taken at ``clk_main`` edges only, so
``cfg_ack``, ``cfg_rdata`` and ``tap_tdo`` are seen about four and six times
a cycle of their own clocks, and nothing is seen while the params run stops
``clk_main`` during a reset. ``seg_data`` is unknown until the first segment
and ``cfg_rdata`` until the first read, with ``seg_valid`` and ``cfg_ack``
low, and a change under an unknown value cannot be seen. Each run used its
one seed of ``design.json``, and only the kit's behavioural SRAM models were
used.

The SRAM pin rules were run on the RTL only, in the project's simulator, and
the probes were not tried in Verilator. The Verilator runs and random starts
of the earlier record were made with the rules inside the bench and were not
repeated. The sign-off itself was not run. The rules judge nothing while
``rst_main_n``, ``test_mode`` or ``scan_en`` is asserted and for 32 main
cycles after, and no run starts BIST in such a window. Port B of the
two-port macro is sampled at ``A_CLK``, which is the same net in the
wrapper. The number of BISTs is counted at ``A_BIST_EN`` alone, so a BIST
that raised only ``B_BIST_EN`` of a two-port macro would show as a count
mismatch rather than as a BIST.
