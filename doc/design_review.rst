================================
Rakaposhi-TF: design review
================================

1 Findings
==========

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. The findings, the fix taken and
the test or run that covers each are given in the following table. Severity
high means that the design would miss a requirement or could not be built as
planned.

=====  =====================================  ========  ==========================================  =============================================
No.    Failing case                           Severity  Fix                                         Test or run
=====  =====================================  ========  ==========================================  =============================================
R1     Full load counted as (hypothesis,      high      A lane start is one hypothesis against its  Bench run ``workload``: ``windows_late`` 0 and
       hit) updates needs 336 updates                   whole road. The full load needs 156         ``lane_update_interval`` at most 4.
       against 256 slots, so every window               updates (61% of 256 slots), the candidate
       is late.                                         limit 208 (81%). Only survivors are
                                                        written.
R2     A candidate's 8 updates on 2 lanes     high      Parents of a candidate issue back to back:  Assertion in ``tf_hyp_manager`` in every
       end 40 to 42 cycles after the first              spread 4, update 28, issue 2, 34 cycles.    bench run; ``overflow`` run at the
       read, over the 36-cycle bound.                   One lane is not a usable setting.           candidate limit.
R3     One FIFO per engine behind a 4:1       high      One 4-deep FIFO per stream and engine,      Bench run ``overflow``: four streams into
       arbiter loses three of four                      16 in all, ahead of each engine's           one engine in one cycle, none dropped;
       coincident hits of one muon.                     arbiter. Drops only on overflow, counted.   over-rate drops equal to the model's.
R4     A 60 um west strip has 268 tracks      high      Calibration, dispatch and merge move to     Routed top: 0 router violations, global-route
       for 300 to 440 crossing nets.                    the north strip; segments in 16-bit beats;  overflow 2,160 tracks cleared by detailed
                                                        one parameter bus; strip 120 um.            routing (run record 2026-12-24-top-route).
R5     Two store macros take 1406 of 1450     high      Lanes, manager and prune between the two    Routed engine: 0 router violations, global-
       um of the engine's width, leaving 44             store rows; a 200 um passage in the upper   route overflow 219 tracks cleared by detailed
       um for 170 to 370 nets.                          row.                                        routing (run records 2026-12-24-engine-route,
                                                                                                    2026-12-24-engine-signoff).
R6     Two lanes insert children against      medium    ``tf_prune`` takes every child of a cycle   Bench run ``overflow``: 8 windows at the
       the same stale best-four list; lost              in one compare-and-insert and forwards the  candidate limit, every engine's SLOTS_FREE
       slots exhaust the store in about four            result; survivors chosen by a full key.     read back as 256.
       windows.
R7     Macros and cells need about 7.8 mm2    high      Outline set at RTL freeze from the          Outlines at RTL freeze derived from the
       at 62% before strips and ring, over              measured area; the excess over 7 mm2 is     measured areas (datasheet sections 10.1 and
       the 7 mm2 estimate.                              reported with its cause (two-port macro     10.2); floorplan check on both placed levels.
                                                        0.096 mm2, not 0.07).
R8     A two-port read of 5.3 ns leaves       medium    Every macro output captured in flops at     Engine sign-off setup and hold at both
       about 0.25 ns; macro hold 0.85 to                the pins, each placed over its own pin;     corners in every mode, macro paths included
       1.03 ns at the slow corner.                      hold cells budgeted.                        (run records 2026-12-24-engine-signoff and
                                                                                                    2026-12-25-capture); flat timing of the top
                                                                                                    with its engines.
R9     BIST entered in mid-traffic breaks     high      Entry stops intake, waits for idle          Bench runs ``bist_reg`` and ``bist_tap``;
       the BIST_EN rule; after BIST the                 engines, keeps enables low a cycle each     wrapper assertion on the enable rule; the
       valid flags pass hits with a zero                side of BIST_EN; exit clears every valid    project's SRAM models invert an access next
       offset.                                          state.                                      to a BIST_EN change in the sign-off's
                                                                                                    bench runs (record 2026-12-25-sram-models).
R10    A closed branch gate stalls status     high      Gate open for reset and 16 cycles, hits     Power of the routed layouts: idle 8.8% and
       reads, BIST and window ticks of an               waiting, busy engine, ticks, pending        partial load 31.4% of full load (make power);
       idle engine.                                     accesses, BIST, test mode.                  bench runs idle, bist_reg and partial.
R11    A 2.8 ns output budget seemed to       none      Port budgets count from the mean clock      Sign-off port budgets and clocks at both
       fail with 3.3 to 4.2 ns insertion.               arrival at the port registers.              corners.
=====  =====================================  ========  ==========================================  =============================================

2 Second review
===============

A second reading of the plan gave the cases in the following table.

=====  =====================================  ========  ==========================================  =============================================
No.    Failing case                           Severity  Fix or status                               Test or run
=====  =====================================  ========  ==========================================  =============================================
S1     The segment and hit interfaces of the  high      The front end and the serializer are        Sign-off port budgets at both corners.
       front end and serializer fail in                 clocked from the chip's tree balanced to    The chip-level check of the balance is not
       silicon unless their clocks carry the            the port registers' latency; the            run here.
       block's insertion delay.                         integration notes state it.
S2     A muon whose hits arrive on both       high      Queued hits reach the old bank before the   Bench run ``overflow`` (tick with queued
       sides of a window tick is split.                 tick. The window overlaps the next by 768   hits; straddle phase with muons from 900
                                                        counts and each window keeps the muons of   counts before a tick to 200 after it).
                                                        its own event times (section 3).            Review of section 3.
S3     A road without a hit (masked wire)     high      An empty road passes the parent on with     Bench run ``regs`` with a masked wire
       has no rule and loses the muon.                  chi2 penalty MISS_PEN and an unchanged      on one layer; model known-answer test.
                                                        hit count; segments need MIN_HITS.
S4     288 overlap wires do not fit a         high      One 16-bit time per wire, two wires a       Model and bench: engine 1 receives hits on
       256-word bank by wire number.                    word with the bit mask, addressed by        all 36 wires of a layer.
                                                        layer and wire: 144 words.
S5     Register access and hits compete for   medium    The register access takes the SRAM; the     Bench run ``regs``: calibration write under
       a calibration SRAM with no stated                hit of that cycle is dropped and counted    full hit rate on the same stream.
       outcome.                                         in HITS_CONFLICT.
=====  =====================================  ========  ==========================================  =============================================

3 Window overlap review
=======================

The rule for muons that straddle a window tick (datasheet sections 5.1 and
5.5) was reviewed before the RTL was changed, by working cases through the
specification, the frozen RTL, the reference model and the case generator.
The findings and what was done with each are given in the following table.

=====  =====================================  ========  ==========================================  =============================================
No.    Failing case                           Severity  Fix or status                               Test or run
=====  =====================================  ========  ==========================================  =============================================
W1     A copy gate at a fixed fill cycle      high      The gate opens after the previous fit's     Engine assertions (no copy with a hit-bank
       counts on the engine's gated clock,              last hit-bank read, and the engine counts   read, flag set before each swap); bench run
       so a quiet engine makes no copies                as busy until that read and the copy        ``overflow`` straddle phase; model tests.
       and never clears the other map.                  clear are done (section 8.1).
W2     Moving the deadline from 464 to 400    high      The deadline stays at cycle 464. Copies     Bench run ``overflow`` at the candidate
       puts the overflow run's 208-update               wait for the end of the fit's reads, and    limit; the generator refuses a case whose
       windows past it.                                 the generator refuses cases whose copies    result depends on where the reads end.
                                                        depend on when those reads end.
W3     The latency bound for copies ignored   medium    Stated as drift time plus 8 times the       Model test of a hit gated off behind a held
       the 3 cycles between window start and            latency at most 784 counts; the model       tick; every copy in the cases is written at
       TDC start and a held tick.                       keeps copies 4 cycles clear of the gate.    fill cycle 431 or later.
W4     Muons of the workload with event       medium    Ordinary runs keep event times below 3200   Bench run ``workload``: 6 candidates and 156
       times above 3328 counts are sent by              counts; the workload's copies are all       updates per engine and window, no copy
       neither window.                                  replaced by the next window's hits.         left, 0 hits dropped.
W5     T_LO and T_HI did not equal the drift  low       Both defined as dm of -768 and 3328         Model test of the limits; the generator
       distances of their event times, and              counts; the 1 pu band at a boundary is      keeps every fit 4 pu clear of them.
       the frame shift is not whole.                    listed in section 11 of the datasheet.
W6     Copies take candidate slots and        medium    Stated: copies are ordinary hits for        Straddle phase; overflow phase at the
       suppress layer-1 seeds.                          seeding and roads.                          candidate limit.
W7     Duplicates or losses near a            medium    Listed as open in section 11 of the         Not covered by a test.
       boundary from partial fits, other                datasheet.
       neighbours, or two engines that hold
       an overlap copy differently.
W8     Rejections by event time and by hit    low       A counter of their own, SEG_OUTSIDE         Straddle phase reads SEG_OUTSIDE above 0.
       count were mixed in SEG_REJECTED.                (engine status word 15).
W9     No drift-velocity range for the        medium    The condition is stated with the            Not covered by a test.
       overlap.                                         latency; a latency of 19 cycles needs
                                                        VDRIFT of at least 13,300.
=====  =====================================  ========  ==========================================  =============================================

4 Outline review
================

The floorplan arithmetic of release 1.2 (datasheet section 10) was reviewed
before the top's layout runs, from the layout scripts, a trial floorplan and
the routed top of release 1.1, by working cases through it. The findings,
what was done with each and the run that covers it are given in the
following table. The runs are recorded in runs/2026-12-26-outline.rst.

=====  =====================================  ========  ==========================================  =============================================
No.    Failing case                           Severity  Fix or status                               Test or run
=====  =====================================  ========  ==========================================  =============================================
O1     The scan swap after the regions were   high      The swap comes before the regions are       Floorplan check on the floorplan database:
       made left every scan flop outside its            made, and the groups are filled from the    main_north 61.3%, main_south 61.9% (record
       group: main_north read 16%.                      swapped netlist.                            2026-12-26-outline).
O2     The clock and reset unit in the        high      Split by its parts: the clock multiplexers  Top stages place to route all at or above
       corner group held the engines' clock             and the configuration and test              zero slack (run I); sign-off slack with
       gates and the reset synchronizers at             synchronizers in the corner region, the     recovery; flat timing.
       the corner, away from the places the             clock gates of E0 and E3 in clock islands
       flow moves them to.                              at their pins, the south reset in no
                                                        region, the rest north. Layout runs A to F
                                                        showed each step.
O3     The legalizer keeps cells outside a    high      The regions hold their cells through        Top place and clock tree stages (run I);
       group out of its region, so with 89%             global placement only and are removed       floorplan check of the islands after hold
       of the rows in main_north the tree               before repair.                              repair.
       and port buffers had no rows in the
       north strip.
O4     With the taller engine the corner      medium    The link lanes of the south strip start     Floorplan log: 0 um2 of rows outside the
       region and E3's second link stage                east of the corner region.                  regions, no overlap.
       overlapped by 2,751 um2.
O5     The west strip's crossing count left   medium    The corner region's nets to the north       Floorplan log: 236 nets, 251.04 um; global
       out the corner's nets to the north,              strip are counted, and TopMetal1 is         route of the top: 3 tracks of overflow, at
       and TopMetal1 was counted without its            derated by its straps: 0.98 nets per um.    the strip corners.
       straps.
O6     The last link hop, from the fourth     medium    The last stage stands at the top of the     Sign-off setup slack of the link paths; flat
       stage to the units it serves, is 2.4             west strip, and the stages are spread at    timing.
       to 4.3 mm.                                       (k + 1) / 4 of the path, so that the last
                                                        hop is as long as the others.
O7     The clock entry to E2 is 6.6 mm from   medium    Kept. Run F showed the real risk: with the  Flat timing: insertion delay and skew over
       the corner; with the engines' own                clock multiplexers in the north strip, the  all clk_main flops at both corners.
       trees that may pass 5.1 ns.                      top's flops reached 5.21 ns. With them in
                                                        the corner region the top's clock arrives
                                                        from 1.42 to 4.19 ns after routing.
O8     The links' clock gates and ties        low       They join the link stage whose registers    Floorplan log: cells that a link island
       belonged to no island, up to 400 um              they feed.                                  holds.
       from the registers they clock.
O9     The core is snapped to the row grid,   low       The calibration SRAMs are placed against    Sign-off macros check.
       and the calibration SRAMs ended 1.26             the snapped core.
       um above it.
O10    The hit pins ran beside calibration    low       The hit pins end below the SRAMs'           Sign-off placement check; floorplan check of
       SRAM 0.                                          keep-out.                                   pin sides.
O11    Starting utilization and utilization   medium    One definition (datasheet section 10), on   Floorplan check: starting figure on the
       after placement repair differ by 3 to            the floorplan with the synthesized          floorplan database, figures after repair
       5 points, and release 1.1 quoted the             netlist; the figure after repair is         beside it. Run on release 1.1 first (engine
       second against the target.                       reported beside it, not against the         65.2%, failing).
                                                        target.
O12    The top's die ceiling depends on       medium    Only the corner's units and the south       Sign-off goals (die area); floorplan log.
       where its units sit: north logic in a            links sit outside the north strip. The die
       west band costs 1.93 um2 of die a um2            is 16.70 mm2 against 17.0.
       against 1.66 in the north strip.
O13    The north strip's height sets the hit  medium    The hit pins lie beside the north strip,    Floorplan log: crossing nets without hits.
       pins' span, the span the west strip's            so no hit net counts in the west strip and
       nets, these the core width, and the              the loop is broken.
       width the north strip.
O14    A two-point band cannot hold a link    low       Islands are held to 80% after hold repair   Floorplan check: islands after hold repair,
       stage of about 110 cells, whose                  only, which keeps 20% of their sites free.  at most 73.8% (run I).
       island also takes repair cells.                  A link island at 55% reached 81.6% in run
                                                        H, so they start at 50%.
O15    With a north strip near 377 um, 61 of  medium    The hit pins begin above the engine row's   Floorplan log; global route of the top.
       the 132 hit nets would run in the                keep-out, so none runs in the west strip.
       west strip and need 282 tracks
       against 238.
=====  =====================================  ========  ==========================================  =============================================
