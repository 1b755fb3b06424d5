================================
Rakaposhi-TF: integration notes
================================

1 The block at chip level
=========================

``tf_top`` is a hard block for the chamber ASIC. The time-to-digital front
end, the serializer and the pad ring lie outside it. It is delivered as GDS,
LEF, Liberty for the slow, typical and fast corners, a netlist, SPEF and the
SDC of each mode (``func``, ``shift``, ``mbist``). Figures in this document
that come from a run name that run in runs/.

2 Clocks
========

The block takes ``clk_main`` (160 MHz), ``clk_cfg`` (40 MHz) and
``clk_test`` (25 MHz) at its southwest corner. They are mutually asynchronous
inside the block. Port budgets count from the mean clock arrival at the
port registers, which lies 3.3 to 4.2 ns after the corner pin (the Liberty
view gives the figure of the release). The front end that drives the hit
streams and the serializer that takes the segment link must therefore be
clocked from the chip's clock tree balanced to that latency, so that their
registers and the block's port registers see one clock edge. The hit inputs
then need no extra hold delay.

3 Resets and start-up
=====================

The three resets are asserted asynchronously and released synchronously
inside the block. The minimum lengths are 100 ns for ``rst_main_n`` and
``rst_cfg_n`` and 160 ns for ``rst_test_n``. The TDC counter of the front end
must be reset with ``rst_main_n``, so that window n starts at TDC time
4096 n. SRAM contents are unknown after power-up. Every calibration word must
be written before hits on its wire are taken; until then such hits are
dropped and counted.

4 Supplies
==========

The core ring is fed at five taps per rail, two on the north side, two on the
south side and one on the east side, on TopMetal2. The static drop limit is
2% at 1.25 times full-load power, shared as 0.6% in the engines and 1.0% in
the top.

5 Test
======

Scan has 20 chains at the pins, shifted on ``clk_test`` with ``test_mode``
and ``scan_en`` high. The TAP follows IEEE 1149.1; its IDCODE carries
manufacturer code 0, which is to be replaced at integration. Memory BIST
runs at speed on ``clk_main`` and is started through the TAP or the register
port.
