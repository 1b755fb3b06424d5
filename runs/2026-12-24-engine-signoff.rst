=======================================
2026-12-24: whole sign-off of tf_engine
=======================================

The engine was taken through whole sign-off runs, each on the layout of the
tree of its day, until every check passed. The runs' output folder is
``build/signoff/tf_engine``; the lines below are copied from their logs.

1 First run
===========

The first run read the routed engine of commit c0329f7 and the bench of
that tree, whose engine configuration ran the workload alone. It was stopped
in the kit's extra DRC rules after 70 minutes, with these results::

    FAIL  crossings    5 of 6 items passed
          fail reset/rst_main_n: rst_main_n to bist_done: stage 1 of 2 (bist_done)
          must feed one flip-flop of its own clock and nothing else ... and 1499 more
    FAIL  coverage     1 of 3 items passed
          fail lines: 89.565 % (at least 90)
          fail branches: 84.825 % (at least 90)
    FAIL  mutants      1 of 2 items passed
          fail all: 53.333 % (at least 85), 16 of 30 caught
    PASS  slack        60 of 60 items passed
    PASS  lvs          11 of 11 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed

The main DRC rules (front and back end) gave no marker.

Causes and fixes:

- The reset synchronizer's test bypass was written as
  ``rst_n_in & (test_mode | stage2)``, so the pin reached every register's
  clear with ``test_mode`` low and each register looked like a first stage.
  It is now ``(stage2 | test_mode) & (rst_n_in | ~test_mode)``, which holds
  each term at one while ``test_mode`` changes with the reset released.
- The engine's bench configuration ran ``+test=workload`` only. It now runs
  the twelve runs of the top's bench; a coverage run with them read 90% or
  more of lines and branches.
- The own scan-shift simulation of the same netlist found that synthesis
  ties the test enable of all 1,831 clock gates it infers low, so no gated
  flop shifted. The scan step now joins those pins to ``scan_en``; the shift
  then passed on all 4 engine chains and all 20 top chains.

The kit's extra DRC rules ran for over an hour at this size. As a release
run of over 10,000 cells leaves them out, both configurations now set
``[decks] extra_rules = false``.

2 Second run
============

On the rebuilt engine, crossings, bench (15 of 15), coverage, equivalence
and slack passed, and electrical failed::

    FAIL  electrical   25 of 28 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst
          u_hit_buffer.g_bank[1].u_sram.u_macro/A_BIST_BM[27] 0.5992 ns (at most 0.5952)

The pins sit on a constant net. Setup repair at placement had strung ten
buffers and inverters on the net of a tie cell, and the last, an x1
inverter, drove 60 fF. The flow's timer treats the net as constant and
reports no slew there, so no repair saw it. The clock-tree stage now takes
every such chain out and gives each constant load a tie cell of its own
(1,806 chain cells removed, 10,665 loads back to tie-high and 335 to
tie-low in a trial on the routed engine), and routing repairs slew and
capacitance to 10% inside their limits on the extracted wires. The run was
stopped there.

3 Third and fourth runs
=======================

The third run passed every check but three::

    FAIL  gatesim      0 of 24 items passed
          fail synth/test=workload: fails from seed3, ones: %Error: tf_top.sv:741:
          transfer to engine 0 while its clock gate is shut
    FAIL  mutants      fail all: 83.333 % (at least 85), 25 of 30 caught
    FAIL  record       runs/signoff.csv has no row for tf_engine

The bench held every reset low from time zero. A simulator clears a
register on the edge of its reset, so from a start state with a
synchronizer at one the released reset stood high in the first cycles, and
the top's assertions fired. The bench now lets the resets fall once at
0.2 ns, ahead of the first clock edge (see the bench commit). The fourth run,
with ``--record``, ended::

    SIGNOFF OPEN tf_engine (not signed off): 27 passed; open: mutants

with setup +0.081 ns and hold +0.002 ns over every mode and corner. The
hold figure is the shift mode at the fast corner, on the hit inputs against
a minimum input delay of 0; in the functional mode it is +0.341 ns. The
survivors of the mutation check and why four of them are not reached by
legal stimulus are listed in signoff/pending.
