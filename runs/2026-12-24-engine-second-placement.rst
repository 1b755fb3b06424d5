=====================================================
2026-12-24: tf_engine second placement and power grid
=====================================================

The engine was taken through floorplan, placement, global route, abstract
and a static drop analysis, on four threads, from two netlists:
``build/synth/tf_engine/synth.v`` of 2026-12-24 09:19 (79,408 cells, 11,562
registers, LANES = 2, the smaller lane), which fills ``build/layout``, and
one synthesized at 10:17 from the RTL with a register stage after every SRAM
read capture (78,503 cells, 11,767 registers), laid out in
``build/layout2/new``. Timing is the slow corner with the func SDC (5%
derates, 0.19 ns setup uncertainty, scan flops and clock gates in), ideal
clocks.

Cause and fix
=============

The flow read the kit's technology LEF, whose via rule for TopMetal1 is
named ``viaTop1Array``. Sign-off reads the flow platform's LEF, where the
same rule is ``viagen56``, so no placed DEF could be read there and the
early check had never run on a layout. Both flow scripts and the picture
script now read the platform's technology and cell LEFs.

The store's read capture flops are fenced into the two rows past the 40 um
keep-out at each store's pin edge, but only where the netlist has the read
stage behind them (``u_store.read_data``). In the 09:19 netlist the capture
flops still feed the lanes, and fencing them took placement from -0.11 to
-1.24 ns (the lanes' record unpack then spans the engine), so there the
fence stays off and the SRAM-to-capture paths are left to the placer. They
vary by about 0.25 ns between floorplans: -0.35 ns with the hit buffers
60 um apart, -0.09 ns with 100 um, which is kept. In the 10:17 netlist each
capture flop feeds one read stage register and the memory BIST compare
(bits 1:0 of the record, always zero, have no read stage), and all four
stores are fenced. A first rule, one load for each capture flop, fenced
none, because of the BIST compare.

The drop is now measured in the flow (``make ir-engine``) with the data
activity searched for 100 mW, the top of the expected 60 to 100 mW, and
every TopMetal1 supply pin as a row of sources every 10 um. The first
round's 4.4% and 5.5% came from the default activity (428 mW) and sources on
the straps by the router's default pattern. At 100 mW the old grid gave
0.40% on VDD at a clock gate 15 um inside the west edge, under the first
strap at 18.9 um. The drop is in the Metal1 rails, so the strap pitch went
from 75.6 to 50.4 um and the first strap to 6.3 um from the edge. The SRAM
straps (Metal5 over the Metal4 supply pins, 2 um at 12 um pitch) were
already connected and the SRAM pins stay within 1.2 mV.

Results
=======

The figures before and after are given in the following table.

========================  =============  ===============  ===============
Figure                    first round    09:19 netlist    10:17 netlist
========================  =============  ===============  ===============
Netlist cells             95,349         79,408           78,503
Die (um)                  1645.9 x 2128  1645.9 x 1799.3  1645.9 x 1803.1
Capture flops fenced      no             no               128 of 128
Cells after repair        109,089        88,918           87,943
Scan flops, chains        14,679, 4      11,561, 4        11,766, 4
Row utilization           0.652          0.650            0.652
WNS at placement (ns)     -0.438         -0.087           -0.065
TNS at placement (ns)     -32.2          -1.56            -0.28
WNS at global route (ns)  -0.242         -0.054           +0.013
Overflow (tracks)         323            376              379
Worst drop VDD / VSS (%)  4.4 / 5.5      0.155 / 0.162    0.132 / 0.207
========================  =============  ===============  ===============

The grid change alone, on the same netlist and floorplan (hit buffers 60 um
apart), is given in the following table.

=========================  ==============  ==============
Figure                     75.6 um pitch   50.4 um pitch
=========================  ==============  ==============
Worst drop VDD (%)         0.398           0.164
Worst drop VSS (%)         0.228           0.163
Overflow (tracks)          258             261
=========================  ==============  ==============

Report lines::

    power: data activity 0.0886 gives 100.0 mW, target 100.0 mW
    VDD  sources  5940  worst   1.86 mV  0.155 %  at clockgate$_1652/VDD on Metal1 (927.0930, 109.2560)
    VSS  sources  5940  worst   1.94 mV  0.162 %  at clockgate$_1650/VSS on Metal1 (718.0550, 30.5770)
    capture: u_store.g_sram\[0\].u_sram.u_macro fenced, 32 flops (30 with a read stage) in 7.6 um at y 1618.5
    u_store.g_sram[2].u_sram.rdata[0]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    5.70    5.77   -0.06 (VIOLATED)

The overflow (376 tracks, Metal2 and Metal4) lies between and beside the two
hit buffers, at x 700 to 900 and 1200 to 1300 um, y 800 to 1000 um.

Not run or unchecked
====================

The fenced capture flops still miss by up to 0.06 ns at placement, 40 um
from the pins behind the keep-out, and meet at global route. The 10:17
netlist is not in ``build/synth`` yet, so the CI flow still lays out the
09:19 one. The drop is the router's own analysis at the slow
corner, not the sign-off's at the typical one with the workload's power.
Clock tree, hold, detailed routing and the engine's timing views were not
run. The 09:19 netlist was synthesized by a layout make call from the
working tree of that time, which held uncommitted edits of
``tf_hyp_manager.sv``, ``tf_hyp_store.sv`` and ``tf_prune.sv``.
