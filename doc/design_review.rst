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
       about 0.25 ns; macro hold 0.85 to                the pins; hold cells budgeted.              corners in every mode, macro paths included
       1.03 ns at the slow corner.                                                                  (run record 2026-12-24-engine-signoff); flat
                                                                                                    timing of the top with its engines.
R9     BIST entered in mid-traffic breaks     high      Entry stops intake, waits for idle          Bench runs ``bist_reg`` and ``bist_tap``;
       the BIST_EN rule; after BIST the                 engines, keeps enables low a cycle each     wrapper assertion on the enable rule.
       valid flags pass hits with a zero                side of BIST_EN; exit clears every valid
       offset.                                          state.
R10    A closed branch gate stalls status     high      Gate open for reset and 16 cycles, hits     Power of the routed layouts: idle 2.8% and
       reads, BIST and window ticks of an               waiting, busy engine, ticks, pending        partial load 27.3% of full load (make power);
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
       sides of a window tick is split.                 tick (tick in order through the FIFOs).     hits). The straddle is open and listed.
                                                        Copying the last drift time of hits into
                                                        the new bank is not built.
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
