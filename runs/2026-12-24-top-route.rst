=========================================
2026-12-24: top clock tree, routing, GDS
=========================================

The top was taken through its clock tree, detailed routing, fill and GDS
for the first time, against timing views of the routed engine. Eight runs
were needed. The figures are the flow's own, at the slow corner with the
nominal extraction rules, from ``build/layout/tf_top/*.summary``.

1 First run
===========

The first run read an abstract of the engine written with every used layer
blocked over the whole partition, and a view written with ``test_mode``
and ``scan_en`` free. It ended with three faults.

- 424 router violations, all shorts on Metal4 between the top's wires and
  ``inst:u_engine*``, each 1.35 um long at an engine pin. The abstract's
  blockage covered the pins and ran 0.63 um past the outline, so a wire that
  landed on a pin overlapped it.
- 198 nets over the antenna ratio after the last detailed route (cumulative
  ratios up to 331 against 200 on Metal2 to Metal5), on nets of millimetres
  that passed after global route.
- Recovery of the north strip's reset missed by 0.074 ns. Its synchronizer
  stood by the corner pins and its released reset crossed the west strip and
  most of the north strip through 25 buffers::

      Startpoint: u_clk_rst.u_north_reset.stage2$_DFF_PN0_
      Endpoint: u_merge.merge_window[0]$_DFFE_PN0P_
      (recovery check against rising-edge clock clk_main)

The GDS came out with an empty ``tf_engine`` cell. The engine's LEF was
named by a relative path, which KLayout resolves from the DEF's folder, and
the merge script's ``sys.exit`` with a message returns status 0 under
KLayout, so its check passed silently.

Fixes: the abstract is clipped to the outline and gets a hole over each pin,
as wide as the Metal4 spacing allows (``flow/common/abstract_edge.py``);
antenna repair runs again on the routed wires, up to three rounds; the main
reset synchronizers move to the middle of the registers they clear; the GDS
merge reads the engine's LEF by its full path, fails on an empty macro cell
and exits with status 1 on every failure. The empty cell of this run was the
bad input on which the new check was seen to fail.

2 Second, third and fourth runs
===============================

With the views taken from the routed engine, the top's synthesis and
placement saw the engines' arcs for the first time. The second run ended at
-0.694 ns after routing, with two causes:

- ``rst_main_n`` to ``u_engine2/rst_main_n`` missed by 1.50 ns at
  placement. With ``test_mode`` free, the reset bypass inside the engine gave
  the pin a setup arc of 3.58 ns, which the top held against its functional
  reset bound.
- ``rst_cfg_n`` to the register port's reset synchronizer missed by 1.05 ns,
  once that synchronizer had been moved to the north strip with the main
  ones.

The views are now written with ``test_mode`` low and ``scan_en`` free, and
only the north and south main resets are moved. The third run missed by
3 ps on a path from ``scan_in[11]`` that ends at an edge diode: the
functional bound on scan inputs counted from the clock's mean arrival
(4.24 ns) and left 2.0 ns to cross the die. The bound now allows the 5 ns
insertion limit on top of the tester's half period and one ``clk_main``
period. The fourth run met setup by +0.050 ns and hold by +0.152 ns, with 0
router violations and 0 antennas.

Flat timing of that run (``scripts/flat.mk``, with the engine's sign-off
netlist and parasitics) found what the top's own runs could not see, because
they repaired hold with the functional constraints at the slow corner only:

=========================  ==========  ==========
Figure                     slow        fast
=========================  ==========  ==========
func setup WNS (ns)        +0.112      +2.444
func hold WNS (ns)         +0.152      +0.007
shift hold WNS (ns)        -0.396      -0.179
flop insertion (ns)        3.46-3.80   1.48-1.67
skew, all flops (ns)       0.336       0.182
=========================  ==========  ==========

The shift misses are the TAP's status synchronizers, scan data into the test
reset synchronizer and one register port read bit, all on ``clk_test``; the
fast functional hold is on the segment outputs.

3 Fifth run
===========

The clock tree and routing stages now repair in four scenes, the functional
and shift constraints each at the slow and fast corners
(``flow/tf_top/scenes.tcl``). After routing:

============  =========  =========
Scene         Setup      Hold
============  =========  =========
func_slow     +0.041     +0.338
func_fast     +2.039     +0.115
shift_slow    +10.960    +0.338
shift_fast    +16.288    +0.115
============  =========  =========

Router violations 0, antenna nets 0, unconnected supply pins 0, global-route
overflow 498 tracks (496 at the routing stage's own global route), all
cleared by detailed routing.

4 Sixth run
===========

The engine's second sign-off run failed electrical on two SRAM mask pins of
a constant net (record 2026-12-24-engine-signoff). Both levels now take the
buffer chains off tie nets at the clock-tree stage and repair slew and
capacitance to 10% inside their limits on the extracted wires. At the top
1,576 chain cells came off and 9,354 loads got tie cells of their own. After
routing:

============  =========  =========
Scene         Setup      Hold
============  =========  =========
func_slow     +0.012     +0.349
func_fast     +2.037     +0.119
shift_slow    +11.704    +0.349
shift_fast    +16.534    +0.119
============  =========  =========

Router violations 0, antenna nets 0, unconnected supply pins 0; global-route
overflow 2,160 tracks at the global-route stage and 480 at the routing
stage's own global route. Flat timing with the flow's extraction (``make
ci-flat``) passes every mode at both corners: setup +0.012 ns and hold
+0.121 ns at the slow corner, hold +0.033 ns at the fast one, insertion
delay 3.43 to 3.72 ns (slow) and skew 0.291 ns (slow) and 0.113 ns (fast)
over all 58,337 clk_main flops, engines included.

5 First sign-off run of the top, and the last two runs
======================================================

The first whole sign-off run of the top read the sixth run's layout. Besides
the verdicts that the levels below give, it failed five checks::

    FAIL  slack        setup/func/slow: -0.061562 ns, u_merge.pair_b[0] to
          u_merge.chi2_b[7]; 10 of 25285 endpoints miss
    FAIL  electrical   slew/func/slow: 40 pins over; worst
          g_calib[0].u_calib.written[232]/SCE 3.621 ns (at most 2.507)
    FAIL  drc          rule/M2.b 1, rule/M5.b 3, rule/M5.e 3,
          rule/topmetal2_pin_Offgrid 32
    FAIL  crossings    36 crossings with no [[crossing]] entry (scan ports)
    FAIL  ir           drop/VDD 1.3397 % (at most 1), VSS 1.199 %

Causes and fixes:

- Sign-off's slow corner has 1.12 times the nominal capacitance, which the
  +0.012 ns of the flow did not cover. The clock-tree and routing stages now
  keep 0.1 ns of setup in hand.
- ``scan_en`` stands under case analysis, so the flow's timer gave its
  net no slew and repair left it unbuffered. The constant is lifted while
  the placement stage repairs design rules.
- The metal spacing markers sat just outside the engines' pin edges. The
  abstract had been clipped to the outline, but the engine's own metal
  reaches past it, so the blockage past the outline stays and only the pin
  holes are cut.
- The supply taps were centred at shares of the core and came off the
  kit's 5 nm grid; they are now snapped to it.
- Outside shift the scan ports carry no data; two static crossings say so.
- The drop stays open: the sign-off check feeds the top at the four tap
  shapes on TopMetal2 and finds 1.34%, and the own check, at the measured
  full load, 5.0% (signoff/pending).

With these the eighth run of the top met every stage: setup +0.161 ns at
placement, +0.289 ns after global route, +0.223 ns after the clock tree and
+0.191 ns after routing, hold +0.114 ns, 0 router violations and 0 antenna
nets, with global-route overflow of 857 tracks. Flat timing of it with the
flow's extraction passes every mode at both corners: setup +0.057 ns and
hold +0.121 ns at the slow corner, hold +0.033 ns at the fast one,
insertion delay 3.58 to 3.89 ns (slow) and skew 0.310 ns (slow) and
0.131 ns (fast) over all clk_main flops; all 20 scan chains shift, and the
routed netlist is proved equal to the RTL. The second whole sign-off run
read this layout.

6 Second sign-off run of the top
================================

The second whole run read the eighth layout::

    PASS  slack        (setup +0.19373 ns, hold +0.1146 ns over all modes and corners)
    PASS  electrical, clocks, drc, lvs, mutants, gatesim, equiv, rtl, coverage
    FAIL  crossings    fail reset/rst_main_n: rst_main_n reaches u_engine0.rst_main_n,
                       which is no flip-flop ... and 1 more
    FAIL  ir           (1.34% on VDD against 1.0%, as in the first run)
    OPEN  levels       fail tf_engine: build/signoff/tf_engine/report.json says OPEN
    SIGNOFF FAIL tf_top (not signed off): 27 passed; failed: crossings, ir; open: levels

The engines synchronize the main reset themselves, so a crossing entry of
scheme other now names their ``rst_main_n`` pins ahead of the reset entry;
a crossings run afterwards passed 15 of 15. The drop is listed in
signoff/pending (its row was added after the run began).

7 Not checked
=============

The clock figures in the top's stage summaries mix the two corners once
scenes are loaded (earliest fast arrival against latest slow), so the
insertion delay and skew are taken from flat timing only. The kit's extra
DRC rules are not run at this size.
