=====================================
Rakaposhi-TF: interface and registers
=====================================

1 Top-level ports
=================

The ports of ``tf_top`` are grouped by interface, and each group has one
prefix. They are given in the following table.

=========================  =====  ===========  ==========  =========================
Port                       Dir    Width        Clock       Edge
=========================  =====  ===========  ==========  =========================
``clk_main``               in     1            --          southwest corner
``rst_main_n``             in     1            async       southwest corner
``clk_cfg``                in     1            --          southwest corner
``rst_cfg_n``              in     1            async       southwest corner
``clk_test``               in     1            --          south, next to the corner
``rst_test_n``             in     1            async       south, next to the corner
``hit_valid_0`` .. ``_3``  in     1 each       clk_main    west, upper part
``hit_data_0`` .. ``_3``   in     32 each      clk_main    west, upper part
``seg_valid``              out    1            clk_main    north
``seg_data``               out    64           clk_main    north
``seg_ready``              in     1            clk_main    north
``cfg_req``                in     1            clk_cfg     north
``cfg_we``                 in     1            clk_cfg     north
``cfg_addr``               in     12           clk_cfg     north
``cfg_wdata``              in     32           clk_cfg     north
``cfg_rdata``              out    32           clk_cfg     north
``cfg_ack``                out    1            clk_cfg     north
``tap_tms``                in     1            clk_test    south
``tap_tdi``                in     1            clk_test    south
``tap_tdo``                out    1            clk_test    south
``test_mode``              in     1            static      south
``scan_en``                in     1            static      south
``scan_in``                in     20           clk_test    south
``scan_out``               out    20           clk_test    south
=========================  =====  ===========  ==========  =========================

1.1 Hit streams
---------------

A hit is transferred in every ``clk_main`` cycle in which ``hit_valid_s`` is
high, with the word on ``hit_data_s`` (format in the datasheet, section 2.2).
There is no back-pressure. All four streams may deliver in the same cycle.

Window n takes the hits presented at the pins in cycles 512n+3 to 512n+514,
where cycle 0 is the first rising edge of ``clk_main`` at which
``rst_main_n`` is high. The offset of 3 is the reset synchronizer, the pin
register and the input register of the calibration unit, less the cycle by
which the window counter starts early. A bench that compares with the reference model keeps hits 8
cycles away from a window boundary, so that the exact offset never matters.

1.2 Segment link
----------------

``seg_data`` is transferred in a cycle in which ``seg_valid`` and
``seg_ready`` are both high. While ``seg_valid`` is high and ``seg_ready`` is
low, ``seg_valid`` and ``seg_data`` hold. Segments of one window leave in
sort order, and windows leave in order.

1.3 Register port
-----------------

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
stable and holds them until ``cfg_ack``, which is high for exactly one
``clk_cfg`` cycle. For a read, ``cfg_rdata`` is valid in the cycle of
``cfg_ack`` and holds until the next acknowledge. The host lowers ``cfg_req``
in the cycle after ``cfg_ack`` and keeps it low for at least one cycle before
the next request. The port crosses to ``clk_main`` with a four-phase
handshake. Counted from the first ``clk_cfg`` edge that sees ``cfg_req`` to
``cfg_ack``, an access takes at most 10 ``clk_cfg`` cycles, an engine status
word the longest. A request that is pending across ``rst_main_n`` or
``rst_cfg_n``, or made while either is asserted, is acknowledged at most 11
``clk_cfg`` cycles after the first ``clk_cfg`` edge at which both are
released.

Addresses are word addresses. An unmapped address reads 0, ignores writes
and is acknowledged.

2 Registers
===========

The register map is given in the following table. All registers are 32 bits.
RW registers reset to the value shown, and their undescribed bits read 0 and
ignore writes. Counters reset to 0 and wrap. ``CONTROL.COUNT_CLEAR`` clears
the counters at 0x008 to 0x012; the engine status words are cleared only by
``rst_main_n``.

============  =================  ====  ========  ==============================
Address       Name               Type  Reset     Description
============  =================  ====  ========  ==============================
0x000         ID                 RO    54460001  design identifier
0x001         CONTROL            RW    00000001  bit 0 RUN (hit intake),
                                                 bit 1 BIST_START (write 1,
                                                 reads 0), bit 2 COUNT_CLEAR
                                                 (write 1, reads 0)
0x002         STATUS             RO    --        see below
0x003         WINDOW             RO    0         window number, 16 bits
0x008..0x00B  HITS_IN[s]         RO    0         valid hits seen on stream s
0x00C         HITS_MASKED        RO    0         dropped: word unwritten or
                                                 masked
0x00D         HITS_OVERFLOW      RO    0         dropped: dispatcher FIFO full
0x00E         HITS_CONFLICT      RO    0         dropped: calibration SRAM
                                                 taken by a register access
0x00F         HITS_STOPPED       RO    0         dropped: intake stopped
0x010         SEG_OUT            RO    0         segments sent on the link
0x011         SEG_DUPLICATES     RO    0         duplicates removed, a
                                                 segment once
0x012         SEG_DROPPED        RO    0         dropped: link buffer full
0x020..0x02B  PARAM[n]           RW    below     fit parameters, bits 15:0
0x080..0x0FF  ENGINE[k][n]       RO    --        engine k status word n at
                                                 0x080 + 32k + n, bits 15:0;
                                                 n = 16 to 31 read 0
0x400..0x7FF  CALIB[s][a]        RW    --        calibration word of stream
                                                 s, wire address a, at
                                                 0x400 + 256s + a
============  =================  ====  ========  ==============================

``STATUS`` holds bit 0 BIST_BUSY, bit 1 BIST_DONE, bit 2 BIST_FAIL, bit 3
CLEARED, bits 7:4 the engines' busy flags and bits 11:8 the engines' BIST
failure flags. BIST_DONE, BIST_FAIL and CLEARED are cleared when BIST starts.

A calibration word reads back as written. Reading a calibration word that was
never written since reset returns the SRAM's content, which is unknown after
power-up and zero after BIST.

2.1 Fit parameters
------------------

The parameters are broadcast to all engines and the merge unit. They are
static while hits flow. A parameter write is acknowledged only after it has
reached every engine, and updates in progress may use either value. All
parameters are unsigned except P_XT. They are given in the following table.

===  ==========  =======  =====================================================
n    Name        Reset    Meaning
===  ==========  =======  =====================================================
0    VDRIFT      17164    drift velocity, pu per TDC count, 2^-15 units
1    V_HIT       256      measurement variance, pu squared
2    P_X         5461     seed variance of x
3    P_S         4096     seed variance of s
4    P_T         5461     seed variance of t
5    P_XT        5400     seed covariance of x and t, signed
6    SEED_D      128      assumed drift distance of a seed, pu
7    MISS_PEN    64       chi2 penalty of an empty road, 1/4 units
8    MIN_HITS    6        least hits of a segment (1 to 8)
9    CAND_MAX    8        candidates per engine and window (1 to 8)
10   DUP_DX      256      duplicate distance in x, pu
11   DUP_DS      32       duplicate distance in s, pu per layer
===  ==========  =======  =====================================================

2.2 Engine status words
-----------------------

Engine status words are 16 bits, read through the status bus. Counters wrap.
They are given in the following table.

===  =============  ==========================================================
n    Name           Meaning
===  =============  ==========================================================
0    STATE          bit 0 busy, bit 1 BIST done, bit 2 BIST fail
1    WINDOW         window ticks received
2    UPDATES_LO     updates issued, bits 15:0
3    UPDATES_HI     updates issued, bits 31:16
4    LANE_CYC_LO    lane cycles, bits 15:0
5    LANE_CYC_HI    lane cycles, bits 31:16
6    CANDIDATES     candidates made
7    CAND_DROPPED   seeds beyond CAND_MAX
8    HITS_ACCEPTED  hits written into the buffer
9    HITS_REPEATED  dropped: wire already hit in the window
10   ROAD_EXTRA     third road hits not used
11   WINDOWS_LATE   windows whose fit ran into the deadline
12   SEGMENTS       segments sent
13   SEG_REJECTED   candidates with fewer than MIN_HITS hits
14   SLOTS_FREE     free store slots now
15   SEG_OUTSIDE    survivors outside the window's event times
===  =============  ==========================================================

Lane cycles count, for each lane, four cycles for every update that it starts,
plus every cycle in which an update was ready for a free lane and was not
issued. Lane cycles divided by updates is the lane update interval, 4.0 when
no update waits.

3 Test access port
==================

The TAP follows the IEEE 1149.1 state machine and a 4-bit instruction
register. It has no boundary-scan register and no EXTEST or SAMPLE/PRELOAD,
and ``tap_tdo`` changes after the rising edge of ``clk_test`` and holds for
a whole period. The port budget of the test access port (half the
``clk_test`` period each way, against the rising edge) leaves no time for a
launch on the falling edge. A tester that samples on the rising edge reads
the same bits. The instructions are given in the following table.

======  ===========  ======  ==================================================
Code    Name         DR      Function
======  ===========  ======  ==================================================
0001    IDCODE       32      10000001; manufacturer code assigned at integration
0100    BIST_START   1       Update-DR loads the bit; a change from 0 to 1
                             starts memory BIST. Test-Logic-Reset, from
                             rst_test_n or from TMS, clears it
0101    BIST_STATUS  8       capture: bits 0 busy, 1 done, 2 fail, 3 cleared,
                             7:4 engine failure flags; bits 7:2 read 0
                             while done is 0
1111    BYPASS       1       bypass
other   BYPASS       1       bypass
======  ===========  ======  ==================================================

A capture of ``BIST_STATUS`` reads one of three words: 0x00 when no BIST
has started since ``rst_main_n``, 0x01 while BIST runs, or the result of
the last BIST, with done set and busy clear. It never mixes two of them.
The status crosses from ``clk_main`` bit by bit, so the register file
changes one part at a time, each only after the last change has stood for
16 ``clk_main`` cycles. At a start busy rises, then done falls, then the
result bits clear. At the end the result bits are set, then done rises,
then busy falls. The TAP takes the result bits once, when it sees done
rise. A change of ``STATUS`` can wait 17 cycles for the previous one, so
the result appears at most 35 ``clk_main`` cycles and 4 ``clk_test``
cycles after ``STATUS.BIST_DONE`` is set, and the previous result stays
until 0x01 is shown, within the same time after ``STATUS.BIST_BUSY`` is
set. A tester polls until done reads 1.

4 Requests that meet
====================

The following table gives the outcome wherever two requests can meet on one
resource.

=============================  =================================================
Requests                       Outcome
=============================  =================================================
Register access and hit on     The register access takes the SRAM; the hit is
one calibration SRAM           dropped and counted in HITS_CONFLICT.
Register write and read of a   Register accesses are serialized by the port;
calibration word               a write is complete before its acknowledge.
BIST start and traffic         Intake stops at once (hits counted in
                               HITS_STOPPED); BIST waits for idle engines.
                               Hits that keep arriving do not delay it.
BIST start through TAP and     Either starts BIST; a start while BIST runs is
register port                  ignored.
Register access during BIST    Served; a calibration access during BIST reads
                               0 and ignores the write.
Store port A read and port B   Never on one address: a slot is freed only
write                          after its last read has issued.
Hit write and fit read of the  Never on one bank: the banks swap at the tick.
hit buffer
Copy into the next window's    Only after the fit's last read of that bank;
bank and fit read              an earlier hit is not copied (datasheet 5.1).
Copy and new-window hit on     The new hit replaces the copy and is not
one wire                       counted in HITS_REPEATED.
Tick and queued hits           Queued hits of the old window reach the old
                               bank before the tick.
=============================  =================================================

5 Engine ports
==============

The ports of ``tf_engine`` are given in the following table. All signal pins
are on the north edge. Every input is registered at the engine's edge and
every output comes from a flop, except ``scan_out`` in shift mode.

=====================  =====  =====  ==============================================
Port                   Dir    Width  Function
=====================  =====  =====  ==============================================
``clk_main``           in     1      branch clock from the top's gate
``rst_main_n``         in     1      main reset, asynchronous
``test_mode``          in     1      static test mode
``scan_en``            in     1      scan shift enable
``scan_in``            in     4      scan chain inputs
``scan_out``           out    4      scan chain outputs
``hit_valid``          in     1      hit or tick transfer
``hit_tick``           in     1      with hit_valid: the window tick, no hit;
                                     not allowed before the fit's last
                                     hit-bank read
``hit_layer``          in     3      layer
``hit_wire``           in     6      local wire j
``hit_time``           in     16     window-relative time td
``seg_valid``          out    1      segment beat or end-of-window beat
``seg_eow``            out    1      with seg_valid: end of window, data is the
                                     window's segment count
``seg_last``           out    1      with seg_valid: last beat of a segment
``seg_data``           out    16     beat data, bits 63:48 of a segment first
``par_we``             in     1      parameter write
``par_addr``           in     4      parameter number
``par_data``           in     16     parameter value
``sts_req``            in     1      status read, one cycle
``sts_addr``           in     4      status word
``sts_data``           out    16     status word, valid with sts_ack
``sts_ack``            out    1      status data valid, one cycle
``bist_run``           in     1      memory BIST requested; held until done
``bist_done``          out    1      BIST finished, held while bist_run is high
``bist_fail``          out    1      BIST failure, with bist_done
``eng_busy``           out    1      candidates in progress or beats to send
``eng_clear``          in     1      clear valid state, one cycle (BIST exit)
=====================  =====  =====  ==============================================
