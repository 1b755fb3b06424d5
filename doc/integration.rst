================================
Rakaposhi-TF: integration notes
================================

1 The block at chip level
=========================

``tf_top`` is a hard block for the chamber ASIC, built in IHP SG13G2 for
160 MHz. It contains four engine partitions (``u_engine0`` to ``u_engine3``)
in a 2x2 block, the four calibration SRAMs at the west end of the north strip
and the top's own logic in the north strip, a corner region and islands of
rows along the west and south strips (datasheet, section 10.2). The
time-to-digital front end, the serializer and the pad ring lie outside it.
Ports and registers are given in the interface specification, and figures
taken from a run name its record in runs/.

The outline and layers are given in the following table (floorplan of the
current layout scripts and the datasheet, section 10).

==============  ===================================================================================
Item            Value
==============  ===================================================================================
Outline         3663.84 x 4557.42 um (16.70 mm2), origin at the southwest corner
Core            3563.04 x 4452.84 um, from (50.40, 52.92) to (3613.44, 4505.76) um on the
                row grid
Signal routing  Metal2 to TopMetal1, Metal1 inside the cells
Supply grid     Metal1 rails, TopMetal1 and TopMetal2 straps, Metal5 over the SRAMs
Core ring       inside the margin, TopMetal2 on the north and south sides, TopMetal1 on the others
Signal pins     Metal3 on the west edge, Metal4 on the north and south edges, 0.20 x 0.84 um
Supply taps     TopMetal2 (section 5)
==============  ===================================================================================

The abstract blocks every layer from Metal1 to TopMetal2 over the whole
outline and opens it only at the signal pins. The chip must route nothing
over the block, on any layer, and connects its supply only at the taps.

2 Pins
======

2.1 Placement
-------------

The pins are placed in four regions, given in the following table (pin
settings of the layout). Distances run along the edge from the southwest
corner, and the north region starts at the east end of the calibration
SRAMs. The order inside a region is set anew in every layout, so exact
positions are read from the LEF of the release.

====================================================  ======  =====  ======================
Pins                                                  Edge    Layer  Region (um)
====================================================  ======  =====  ======================
``clk_main``, ``clk_cfg``, ``rst_main_n``,            south   M4     50.4 to 110.4
``rst_cfg_n``
``clk_test``, ``rst_test_n``, ``tap_*``,              south   M4     110.4 to 510.4
``test_mode``, ``scan_en``, ``scan_in``,
``scan_out``
``hit_valid_0`` to ``_3``, ``hit_data_0`` to ``_3``   west    M3     4021.76 to 4366.98
``seg_*``, ``cfg_*``                                  north   M4     1777.44 to 3613.44
====================================================  ======  =====  ======================

2.2 Timing budgets
------------------

Each budget is the time that the chip may use outside the block, counted
from the mean arrival of its clock at the port registers (section 3). An
input figure runs from the launching edge to the pin, and an output figure
from the pin to the capturing edge, setup included. A minimum of 0 ns means
that the chip's paths must meet hold on their own. The budgets are given in
the following table (constraints of each mode and the port budgets of the
sign-off configuration, which agree).

==========================================  ===  ================  ======================  ==================
Pins                                        Dir  Clock in func     func and mbist (ns)     shift, clk_test
                                                 and mbist                                 (ns)
==========================================  ===  ================  ======================  ==================
``hit_valid_*``, ``hit_data_*``             in   clk_main          0 to 2.50               0 to 2.50
``seg_ready``                               in   clk_main          0 to 2.80               0 to 2.80
``seg_valid``, ``seg_data``                 out  clk_main          0 to 2.80               0 to 2.80
``cfg_req``, ``cfg_we``, ``cfg_addr``,      in   clk_cfg           0 to 12.50              0 to 12.50
``cfg_wdata``
``cfg_rdata``, ``cfg_ack``                  out  clk_cfg           0 to 12.50              0 to 12.50
``tap_tms``, ``tap_tdi``                    in   clk_test          0 to 20.00              0 to 20.00
``tap_tdo``                                 out  clk_test          0 to 20.00              0 to 20.00
``scan_in``                                 in   none              at most 31.25, no hold  0 to 20.00
``scan_out``                                out  none              at most 26.25, no hold  0 to 20.00
``rst_main_n``, ``rst_cfg_n``,              in   asynchronous      at most 6.25 inside,    at most 20.00
``rst_test_n``                                                     no hold                 inside, no hold
``test_mode``, ``scan_en``                  in   static            held at 0               held at 1
==========================================  ===  ================  ======================  ==================

Outside shift the scan ports carry no data, so their bounds run from the pin
without clock latency. The reset bounds cover the block's own wires to its
synchronizers (section 4). ``tap_tdo`` changes after the rising edge of
``clk_test`` (interface specification, section 3).

The budgets hold for inputs driven as by ``sg13g2_buf_2`` and outputs
loaded with 20 fF. Clocks, resets, ``test_mode`` and ``scan_en`` are taken
as driven by ``sg13g2_buf_4``.

3 Clocks
========

The three clocks are mutually asynchronous inside the block, and every
crossing between them is synchronized there, so the chip need not relate
them. Each root has a test multiplexer that puts ``clk_test`` on every flop
when ``test_mode`` is high. Every clock is constrained with 0.19 ns of setup
and 0.05 ns of hold uncertainty. The clocks are given in the following
table. Insertion delay and skew come from the flat timing of the eighth top
layout (run record "2026-12-24: top clock tree, routing, GDS", section 5),
and marked cells are taken from the final layout.

========================  ===================  ==================  ==================
Item                      clk_main             clk_cfg             clk_test
========================  ===================  ==================  ==================
Frequency                 160 MHz              40 MHz              25 MHz
Insertion, slow corner    3.58 to 3.89 ns      **final layout**    **final layout**
Insertion, fast corner    **see runs record**  **final layout**    **final layout**
Skew, slow and fast       0.310 and 0.131 ns   **final layout**    **final layout**
Mean arrival at the       **final layout**     **final layout**    **final layout**
port registers
========================  ===================  ==================  ==================

The planned ``clk_main`` insertion delay was 3.3 to 4.2 ns from the pin
(datasheet, section 10.3), and the measured figure lies inside it.

The port budgets count from the mean clock arrival at the port registers,
not from the clock pin. In the hand-off constraints each budget names as its
reference the clock pin of a port register at that arrival. The front end
that drives the hit streams and the serializer that takes the segment link
must therefore be clocked from the chip's ``clk_main`` tree balanced to the
block's insertion delay, so that their registers and the port registers see
one clock edge. The hit inputs then need no extra hold delay. The register
port's host and the TAP's driver are clocked the same way on ``clk_cfg``
and ``clk_test``.

4 Resets and start-up
=====================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. A port whose domain is in reset accepts no
transfer. The resets are given in the following table (datasheet,
section 8.2, and the crossings of the sign-off configuration).

==============  ==========  =======  ===================================================
Reset           Domain      Minimum  Synchronizer
==============  ==========  =======  ===================================================
``rst_main_n``  clk_main    100 ns   one in the north strip and one in the south strip,
                                     each placed among the registers it clears, and one
                                     in each engine
``rst_cfg_n``   clk_cfg     100 ns   one for the clk_cfg side of the register port
``rst_test_n``  clk_test    160 ns   one for the TAP, which goes to Test-Logic-Reset
==============  ==========  =======  ===================================================

With ``test_mode`` high every reset pin bypasses its synchronizer and drives
the flops' clears directly, so that scan controls every clear from the pins.

The TDC counter of the front end must be reset with ``rst_main_n``, so that
window n starts at TDC time 4096 n (datasheet, section 2.3). Window n takes
the hits presented in cycles 512n+3 to 512n+514 after the release
(interface specification, section 1.1). SRAM contents are unknown after
power-up. Hit intake runs from reset (``CONTROL.RUN`` resets to 1), and a
hit on a wire whose calibration word has not yet been written is dropped and
counted in ``HITS_MASKED``. The host must therefore write every calibration
word, and any fit parameter that differs from its reset value, before the
front end starts sending hits.

5 Supplies
==========

5.1 Supply taps
---------------

The core ring is fed at five taps per rail, two on the north side, two on
the south side and one on the east side, every one on TopMetal2. VDD is the
outer ring and VSS the inner one. The north and south taps lie at a quarter
and three quarters along the engine columns, which draw nearly all of the
current. The east side of the ring is TopMetal1, so its tap is a TopMetal2
pad on vias over it, level with the foot of the engines. The taps are given
in the following table, as the final layout of run record
2026-12-26-outline.rst draws them.

=================  ======================================  ======================================
Tap                VDD, corners (um)                       VSS, corners (um)
=================  ======================================  ======================================
North, west        (1114.44, 4533.76) (1144.44, 4552.76)   (1114.44, 4509.76) (1144.44, 4528.76)
North, east        (2770.44, 4533.76) (2800.44, 4552.76)   (2770.44, 4509.76) (2800.44, 4528.76)
South, west        (1114.44, 5.92) (1144.44, 24.92)        (1114.44, 29.92) (1144.44, 48.92)
South, east        (2770.44, 5.92) (2800.44, 24.92)        (2770.44, 29.92) (2800.44, 48.92)
East               (3641.44, 161.60) (3660.44, 191.60)     (3624.82, 161.60) (3636.44, 191.60)
=================  ======================================  ======================================

The north and south taps are 30 x 19 um and the VDD east tap 19 x 30 um.
The VSS east tap starts 5 um clear of the last VDD strap, which runs over
the inner rail, so it is only 11.62 x 30 um.

5.2 Current and drop
--------------------

Full load reads 385.0 mW at the typical corner in the top's sign-off run
(four engines at 89.6 mW each and the top's own cells), and 259.9 mW at the
slow corner in the project's own power check, which annotates every net of
the routed netlists (run record 2026-12-27-bist.rst). The typical corner
of the own power table reads 323.0 mW on the same layouts. The grid is
sized for 761 mW times 1.25, about 0.79 A a rail at 1.2 V. The static drop
budget is counted from the taps, so the chip's own network must deliver the
supply there. The split is given in the following table (datasheet, section
10.3), and both shares are met (section 9).

=========================  ==============  ================
Part                       Share           At 1.2 V
=========================  ==============  ================
Limit at 1.25 x full load  2.0%            24.0 mV
Total at full load         1.6%            19.2 mV
Inside an engine           0.5%            6.0 mV
In the top                 1.1%            13.2 mV
=========================  ==============  ================

6 Test
======

The block has three timed modes, set by the static pins ``test_mode`` and
``scan_en`` (datasheet, section 9). Both are low in func and in mbist, which
runs memory BIST on the functional clocks, and both are high in shift, where
``clk_test`` clocks every flop.

6.1 Memory BIST
---------------

Memory BIST runs March C- at speed on ``clk_main`` over all 28 macros
(datasheet, section 7). It is started either through the register port, by
writing 1 to ``CONTROL.BIST_START``, or through the TAP, by loading 1 into
the ``BIST_START`` data register (interface specification, sections 2
and 3). Entry stops hit intake, and the hits that arrive are counted in
``HITS_STOPPED`` without delaying the entry. With idle engines BIST takes
about 2,590 ``clk_main`` cycles from the acknowledge of its start. The top
waits at most 4096 cycles for the engines' results, so BIST always ends
once it has entered, at most 4,096 cycles later when an engine times out.
The entry waits until the engines have finished their fits and the
segment link has taken their segments. The result is read in
the following places.

=============================  ==================================================================================
Register                       Content
=============================  ==================================================================================
``STATUS``, register port      ``BIST_BUSY``, ``BIST_DONE``, ``BIST_FAIL``, ``CLEARED``, engine failures 11:8
``BIST_STATUS``, TAP           busy, done, fail, cleared, engine failures 7:4
=============================  ==================================================================================

A tester polls ``BIST_STATUS`` until done reads 1. Every capture reads
0x00 (no BIST since ``rst_main_n``), 0x01 (BIST running) or the whole
result of the last BIST, never a mix. The result appears at most 35
``clk_main`` cycles and 4 ``clk_test`` cycles after ``STATUS.BIST_DONE`` is
set, and the previous result stays until a new BIST shows 0x01, within the
same time after ``STATUS.BIST_BUSY`` is set.

BIST leaves every word at zero and clears all valid state, so the host must
write the calibration words again before hits are sent. A ``rst_test_n``
pulse during BIST does not stop it.

6.2 Scan
--------

Scan has 20 chains of mux-D flops at the pins. Engine k drives
``scan_out[4k+3:4k]`` from ``scan_in[4k+3:4k]``, and the top's own chains
use bits 19 to 16. Shift is run with ``test_mode`` and ``scan_en`` high on
``clk_test`` at up to 25 MHz, with the budgets of section 2.2. The TAP and
the first stages of the reset synchronizers lie outside the chains. All 20
chains were seen to shift on the eighth top layout (run record
"2026-12-24: top clock tree, routing, GDS", section 5). The chain lengths
are **from final layout**.

6.3 Test access port
--------------------

The TAP follows the IEEE 1149.1 state machine and a 4-bit instruction
register. It has no boundary-scan register and no EXTEST or SAMPLE/PRELOAD,
and ``tap_tdo`` changes after the rising edge. It is clocked by
``clk_test`` (there is no separate TCK pin) and reset by ``rst_test_n``. The instructions are given in the following table, and
their data registers in the interface specification, section 3.

======  ===============  ======================================================
Code    Instruction      Use
======  ===============  ======================================================
0001    ``IDCODE``       32-bit code 0x10000001, manufacturer code 0
0100    ``BIST_START``   a change of the bit from 0 to 1 starts memory BIST
0101    ``BIST_STATUS``  captures the BIST result
1111    ``BYPASS``       bypass, also taken by every unused code
======  ===============  ======================================================

The IDCODE is held in the block's netlist, so a manufacturer code assigned
at integration needs a new layout of the top.

7 Hand-off views
================

``make handoff`` writes the views of the routed block to
``build/handoff/tf_top/`` and those of the engine to
``build/handoff/tf_engine/``. The views of the top are given in the
following table.

=============================  ===================================================
File                           Content
=============================  ===================================================
``tf_top.gds``                 layout, engines merged in
``tf_top.lef``                 abstract, every layer blocked, openings at the
                               signal pins
``tf_top_slow.lib``            timing view, 1.08 V and 125 C
``tf_top_typ.lib``             timing view, 1.20 V and 25 C
``tf_top_fast.lib``            timing view, 1.32 V and -40 C
``tf_top.v``                   routed netlist, engines as ``tf_engine`` instances
``tf_top.spef``                parasitics of the top, engines as instances
``tf_top_func.sdc``,           constraints of each mode, written flat with
``tf_top_shift.sdc``,          propagated clocks and the port budgets resolved
``tf_top_mbist.sdc``           against the built tree
=============================  ===================================================

The timing views are written from the extracted layout with propagated
clocks, so their arcs carry the insertion delay, and with ``scan_en`` free
for the scan arcs. Flat timing also needs ``tf_engine.v`` and
``tf_engine.spef`` from the engine's folder. The layout's rules have one
nominal extraction corner, so there is one SPEF per level.

8 Spare cells
=============

Each level carries spare cells for metal-only changes, at about 1% of its
standard cells (datasheet, section 10). A cluster holds 13 cells, given in
the following table, with every input tied low through the cluster's own
tie cell and every output open. The flops are held in reset and never
clocked. The outputs of the buffer, the multiplexer and the flops' Q are
constant low, and those of the inverters, the NAND, NOR, AOI and OAI gates
and the flops' Q_N constant high.
The clusters lie outside the scan chains and the clock gating, and they are
fixed in place and kept out of repair.

=======  ==============  =======================================
Count    Cell            Use
=======  ==============  =======================================
2        sg13g2_inv_2    inverter
2        sg13g2_nand2_2  NAND2
2        sg13g2_nor2_2   NOR2
1        sg13g2_a21oi_1  AOI21
1        sg13g2_o21ai_1  OAI21
1        sg13g2_mux2_1   MUX2
1        sg13g2_buf_4    buffer
2        sg13g2_dfrbp_1  flop with reset (D, CLK, RESET_B, Q, Q_N)
1        sg13g2_tielo    tie of the cluster's inputs
=======  ==============  =======================================

The engine carries 63 clusters (819 cells) on an even grid over its rows,
and the top 25 clusters (325 cells) in the north strip, which holds 89% of
its rows. The clusters are named ``spare_N_KIND`` (``spare_12_nand2``,
``spare_12_flop1``). Their positions are listed in doc/spare/tf_engine.csv
and doc/spare/tf_top.csv, and drawn in the following maps, both written by
scripts/spare_map.py from the routed layouts of run record
2026-12-26-outline.rst. A cluster whose grid point falls on a macro's
keep-out stands in the nearest free row, so a few stand side by side in the
engine's passage and beside its hit buffers.

.. image:: spare/tf_engine.png
   :width: 300

.. image:: spare/tf_top.png
   :width: 300

9 Known limits and open items
=============================

The supply drop meets both shares. The figures are given in the following
table.

=================================  ==========  ==========  =======  ==============================
Analysis                           VDD         VSS         Limit    Source
=================================  ==========  ==========  =======  ==============================
Sign-off of the top, five          0.74%       0.83%       1.1%     run record
TopMetal2 taps a rail, 385.0 mW                                     2026-12-27-bist.rst
Sign-off of the engine, 89.6 mW    0.06%       0.07%       0.5%     same record
Own check of the top at 259.9 mW   0.470%      0.492%      1.1%     same record
Own check of the engine at         0.054%      0.059%      0.5%     same record
60.8 mW, fed where the top's
straps reach it
=================================  ==========  ==========  =======  ==============================

The items that affect integration are listed below.

- The abstract's TopMetal2 blockage covers the tap shapes as well, so the
  chip's connection to the taps must be checked against it.
- The SPEF comes from the nominal extraction only, while the sign-off's
  slow corner has 1.12 times the nominal capacitance (same record,
  section 5).
- The sign-off leaves the kit's extra DRC rules out at this size. A trial
  with them on the engine's GDS of this release passed with no marker. The
  block's own metal on Metal2 to Metal5 is at least 10% over the minimum
  area (``make min-area``; smallest piece 0.1657 um2 against 0.144 um2, run
  record 2026-12-26-margins.rst, section 2). Pieces at exactly the minimum
  area remain inside the kit's hit-buffer SRAMs, which are the macro's own
  layout. The block carries no metal fill, and the density rules were not
  run, so the chip's fill and its own DRC run must cover the block.
- Only shift is timed among the test modes. Capture, with ``test_mode`` high
  and ``scan_en`` low, has no constraints of its own.
- The IDCODE carries manufacturer code 0 (section 6.3).
- A muon whose hits straddle a window tick is kept by the window of its
  event time through the window overlap, but fits within about 1 pu of a
  boundary can be sent by both windows or by neither, and the merge removes
  duplicates only within one window (datasheet, section 11).
- A muon whose hits all lie in one wire column can be fitted as its mirror
  track, and across a tick it is then sent by the wrong window, by both or
  by neither (0.24% of muons drawn at default parameters; datasheet,
  section 11).
