=====================================
Rakaposhi-TF track fitter: datasheet
=====================================

1 Design
========

The track fitter takes the drift-tube hits of one muon chamber and returns
the best four straight-line segments of every window. It is built in IHP
SG13G2 at 160 MHz as one hardened engine design (``tf_engine``), placed four
times, inside a top level (``tf_top``) that calibrates and dispatches hits,
merges and sorts the results, and holds configuration and test.

The main clock ``clk_main`` runs at 160 MHz, four times the 40 MHz
bunch-crossing (BX) rate. A window is 512 main-clock cycles (128 BX). Every
hit that arrives during one window is fitted during the next, while the
following window fills the other buffer.

The interface at the pins and registers is given in the interface
specification (``interface.rst``). This document gives the function, the
number formats and the implementation plan.

1.1 Levels and names
--------------------

The following table gives the fixed names.

=============================  ==============================================
Item                           Name
=============================  ==============================================
Top level                      ``tf_top``
Partition                      ``tf_engine``, instances ``u_engine0`` to
                               ``u_engine3``; engine k serves quarter k
Modes                          ``func``, ``shift`` (scan shift),
                               ``mbist`` (memory BIST)
Clocks                         ``clk_main`` 6.25 ns, ``clk_cfg`` 25 ns,
                               ``clk_test`` 40 ns, mutually asynchronous
Resets, active low             ``rst_main_n``, ``rst_cfg_n``,
                               ``rst_test_n`` (TAP reset)
Sizing parameter               ``LANES`` of ``tf_engine``, 2 or 3, set to 2
=============================  ==============================================

2 Chamber, hits and windows
===========================

2.1 Geometry
------------

The chamber has 8 layers (0 to 7) of 128 wires (0 to 127). Odd layers are
staggered by half a cell. Positions are in position units (pu) of 1/512 of
the wire pitch, measured across the chamber from the left edge of wire 0 of
layer 0. Wire g of layer l sits at

    xw(l, g) = 512 g + 256 + 256 (l mod 2)

The z coordinate is the layer index, so a slope is in pu per layer.

2.2 Hit streams
---------------

Hit stream s (0 to 3) carries layers 2s and 2s+1. Its hit word is given in
the following table.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
31:28      --        reserved, ignored
27:8       time      TDC time, 20 bits, 1/32 BX (0.78125 ns) a count
7          layer     0: layer 2s, 1: layer 2s+1
6:0        wire      wire g within the layer
=========  ========  ==================================================

Bits 7:0 form the stream-local wire address (0 to 255). Hit streams have no
ready signal. Hits presented in cycles 0 and 1 after the release of
``rst_main_n`` (numbered as in the interface specification, section 1.1)
are dropped uncounted. From cycle 2 every hit is either passed to the
engines or counted in exactly one drop counter.

2.3 Windows
-----------

The top counts main-clock cycles from the release of its synchronized
``rst_main_n``. Window 0 fills during cycles 0 to 511, window n during cycles
512n to 512n+511. The window tick is the boundary between two windows. The
window number is 16 bits wide and wraps.

The TDC counter is taken as reset together with ``rst_main_n`` and counting
32 per BX, so that window n starts at TDC time 4096 n (modulo 2^20). The
window-relative time of a hit is

    td = (tc - 4096 n) mod 2^16, read as a signed 16-bit number

where tc is the calibrated time (section 3) and n is the window in which the
hit is accepted by its calibration unit.

3 Calibration
=============

Each hit stream has a 256x32 single-port calibration SRAM, addressed by the
stream-local wire address. The calibration word is given in the following
table.

=========  ========  ==================================================
Bits       Field     Meaning
=========  ========  ==================================================
31         mask      1: the wire is masked and its hits are dropped
30:20      --        reserved, write 0, read back as written
19:0       offset    time offset in TDC counts
=========  ========  ==================================================

A written flag for each word is held in reset flops. It is set by a register
write to the word and cleared by ``rst_main_n`` and by the exit from memory
BIST. A hit on a word whose flag is clear, or whose mask bit is set, is
dropped and counted in ``HITS_MASKED``. Otherwise the calibrated time is

    tc = (time - offset) mod 2^20

The SRAM read data is captured in flops at the macro and the subtraction
happens in the following cycle.

A register access to a calibration word takes the stream's SRAM for one
cycle. It has priority over hits. A hit of that stream that needs the SRAM in
the same cycle is dropped and counted in ``HITS_CONFLICT``. A register access
never waits for hits, so the register port never hangs under full hit rate.

4 Dispatch
==========

Engine k serves global wires 32k to 32k+31 of every layer and also receives
the two wires on each side of its quarter (overlap wires), so that a wire g
goes to engine g div 32, to engine (g div 32) - 1 if g mod 32 is 0 or 1, and
to engine (g div 32) + 1 if g mod 32 is 30 or 31, where such an engine
exists. In engine k the local wire index is j = g - 32k + 2 (0 to 35). Engine
0 never receives j = 0 or 1, and engine 3 never receives j = 34 or 35.

There is one 4-deep FIFO for each stream and engine (16 in all), ahead of an
arbiter for each engine that passes one hit a cycle, taking the streams in
round-robin order. A hit whose FIFO is full is dropped and counted in
``HITS_OVERFLOW``. A FIFO is full when it holds four entries at the start of
a cycle, so an entry that leaves in a cycle does not make room for a hit that
arrives in the same cycle. An entry can leave at the earliest in the cycle
after it was written. An overlap hit can be kept by one engine and dropped by the
other.

Each FIFO entry carries the parity of the window in which its hit was
accepted. The window tick is passed to an engine in order with its hits: the
arbiter issues the tick after the last hit of the old window has left the
engine's four FIFOs and before the first hit of the new window. A hit is
therefore always written into the bank of the window in which it arrived.

A hit that meets several drop reasons is counted once, in the first of
``HITS_STOPPED``, ``HITS_CONFLICT`` and ``HITS_MASKED``. ``HITS_OVERFLOW``
counts refusals by a FIFO, so an overlap hit refused by both of its engines
counts twice there.

While hit intake is stopped (``CONTROL.RUN`` clear, or memory BIST from its
entry to its exit) every valid hit is dropped and counted in ``HITS_STOPPED``.
Intake restarts at once when ``RUN`` is set.
While ``rst_main_n`` is asserted hits are dropped uncounted.

5 Fitting engine
================

5.1 Hit buffer
--------------

Each engine has two 256x32 single-port SRAMs used as a ping-pong pair. One
fills with the hits of the current window while the other is read for the
fit of the previous one. The banks swap at the window tick.

A hit on layer l and local wire j is stored at buffer address a = 36 l + j
(0 to 287): in word a div 2 (0 to 143), in bits 15:0 when a is even and in
bits 31:16 when a is odd, written with the macro's bit mask. The stored value
is td. There is therefore one hit per wire and window. A second hit on an
occupied wire in the same window is dropped and counted in
``HITS_REPEATED``.

An occupancy map with one reset flop per wire and bank shows which words hold
a hit of the current window. SRAM data is read only for wires whose occupancy
bit is set.

The hits of one muon arrive over its drift time, up to 489 TDC counts (61
cycles) for the 256 pu of half a cell at the default ``VDRIFT``, so a muon
near the end of a window has hits on both sides of the tick. The window
therefore overlaps the next one by 768 TDC counts (96 cycles). A hit of
window n whose td, read as a signed number, is at least 3328 (4096 - 768) is
written into the bank of window n and, as a copy, into the other bank at the
same address with the value td - 4096 (mod 2^16), which is its time relative
to window n+1. The other bank then holds every hit that a muon of window n+1
can have put into window n. Window n ends 3 cycles after cycle 512(n+1),
so the overlap covers a muon of window n when its drift time plus 8 times
its front-end latency in cycles is at most 784 counts. At the default
``VDRIFT`` that allows a latency of up to 36 cycles, and a latency of 19
cycles (as in the testbench) needs ``VDRIFT`` of at least 13,300.

The other bank is read by the fit of the previous window (section 5.5). A
copy is written only after that fit has made its last read of the hit bank,
which comes at the latest in fit cycle 471 with two lanes (the deadline at
464 plus the reads of the last layer issued). In the cycle after that read
the occupancy map and the copy flags of the other bank are cleared, and from
the next cycle each copy sets its occupancy bit there together with a copy
flag for its wire. A hit with td of at least 3328 that is written before
then is not copied. With the TDC counter started with ``rst_main_n`` and a
front-end latency of at least 19 cycles, such a hit reaches the engine
after about cycle 413 from the engine's bank swap, even when the tick was
held 16 cycles behind queued hits. Copies are therefore lost only behind a
fit that still reads at that cycle, which needs more than about 180
updates. After a reset, and after a window with nothing to fit, the fit's
reads are over at once. Because the deadline
comes 41 cycles before the earliest tick, the reads are always over by the
tick, and at the tick the other bank becomes the filling bank with its
copies in place. A tick before the fit's last hit-bank read is not allowed
at the engine's pins, and the top never gives one.

Copies are ordinary hits for the fit. They seed candidates, suppress layer-1
seeds and fill roads like any other hit. A hit of the new window on a wire
whose bit was set by a copy replaces the copy (the word is written, the bit
stays set and the copy flag is cleared). Such a hit is counted in
``HITS_ACCEPTED`` and not in ``HITS_REPEATED``. A copy never meets another
copy, because a repeated hit of window n is dropped before it is copied, and
a copy is not counted in ``HITS_ACCEPTED``. Hits of a window in which intake
was stopped for memory BIST are dropped (section 4), so they give no copies.
The exit from memory BIST and ``rst_main_n`` clear both maps and both sets
of copy flags.

5.2 Candidates and seeds
------------------------

At the start of the fit of a window the manager makes candidates in this
order: every occupied wire of layer 0 in ascending j, then every occupied
wire j of layer 1 for which neither wire j nor wire j+1 of layer 0 is
occupied, in ascending j. Each makes one candidate with seed layer L0 (0 or
1), until ``CAND_MAX`` candidates exist (at most 8). Further seeds are counted
in ``CAND_DROPPED``.

A candidate starts with two hypotheses, sigma0 = -1 (left, rank 0) and
sigma0 = +1 (right, rank 1), made from its seed hit with drift distance
dm0 (section 5.4) and wire position xw0 = xw(L0, j):

=========  ==================================================================
Field      Seed value
=========  ==================================================================
x          xw0 + sigma0 * SEED_D
s          0
t          dm0 - SEED_D
c00        P_X
c11        P_S
c22        P_T
c02        -sigma0 * P_XT
c01, c12   0
chi2       0
lat        bit L0 set for sigma0 = +1, all others 0
hits       1
=========  ==================================================================

Seed x and t are saturated to their field widths (sat16 and sat14). The
seed variances follow from a seed error of up to 128 pu (128^2/3 = 5461), and
P_XT carries the correlation of x and t, because x + sigma0 t is exact for
the seed hit.

The candidate is then updated on layers L0+1 to 7 in order. One update of one
layer takes every hypothesis of the candidate (its parents) against the road
on that layer. The next layer is issued only after the survivors of the
current layer are written.

5.3 Roads
---------

For a parent with state (x, s, ...) the prediction at layer l is
xp = x + l s. With q = xp - 256 (l mod 2) and jc = floor(q / 512), the road
is the set of wires jc-1, jc and jc+1 that lie in 0 to 35 and are occupied on
layer l. Road wires are ordered by the distance ``abs(xw - xp)``, where xw is the local wire
position 512 j + 256 + 256 (l mod 2), and then by ascending j. The first is
hit A and the second hit B. A third road hit is not used and is counted in
``ROAD_EXTRA``.

5.4 Kalman update
-----------------

The state is x (position at layer 0, pu), s (slope, pu per layer) and t (the
event time expressed as a drift distance, pu). With laterality sigma (-1
left, +1 right) a hit on wire position xw with drift distance dm gives the
linear measurement

    y = xw + sigma dm = x + l s + sigma t

so the measurement row is H = (1, l, sigma). All arithmetic is on integers.
``a >>> n`` is the floor of a / 2^n, sat16 limits to -32768..32767, sat12 to
-2048..2047, sat14 to -8192..8191.

The drift distance of a hit with window-relative time td is

    dm = (td * VDRIFT) >>> 15

Once for each sigma, from the parent's covariance C (16-bit values):

::

    u0 = c00 + l c01 + sigma c02
    u1 = c01 + l c11 + sigma c12
    u2 = c02 + l c12 + sigma c22
    S  = max(1, u0 + l u1 + sigma u2 + V_HIT)
    v_i = sat16(u_i)

The reciprocal of S takes a table seed and one Newton step. With
n = floor(log2 S) and sh = n - 15, the mantissa is m = S >>> sh for sh >= 0
and S * 2^-sh otherwise, so that 32768 <= m <= 65535. Then

::

    y0 = RECIP[(m >>> 9) mod 64],  RECIP[i] = floor(2^31 / (32768 + 512 i + 256))
    p  = (m * y0) >>> 15
    y1 = min(65535, (y0 * (131072 - p)) >>> 16)

so that 1/S is close to y1 * 2^-(31 + sh). The gain, in units of 2^-15, and
the covariance update are

::

    K_i  = sat16((v_i * y1) >>> (16 + sh))
    c'_ij = sat16(c_ij - ((K_i * v_j) >>> 15))   for ij in 00, 01, 02, 11, 12, 22

For each hit in the road, with its td and wire position xw, and the same
sigma:

::

    r   = sat16(xw + sigma dm - (x + l s + sigma t))
    x'  = sat16(x + ((K_0 * r + 2^14) >>> 15))
    s'  = sat12(s + ((K_1 * r + 2^14) >>> 15))
    t'  = sat14(t + ((K_2 * r + 2^14) >>> 15))
    a   = sat16((r * y1) >>> (23 + sh))
    dchi = (r * a) >>> 6
    chi2' = min(4095, chi2 + dchi)

The state update rounds to nearest, because a floor there biases x by about
6 pu over seven layers. chi2 is in units of 1/4. The child's laterality bit l is set for sigma = +1,
and its hit count is the parent's plus one. The covariance is stored packed
(section 5.6) and unpacked before the next update, so c_ij above is always
the unpacked value.

An update with hits A and B gives four children in the order (A, -1),
(A, +1), (B, -1), (B, +1). With hit A only it gives two. With an empty road
it gives one child: the parent unchanged except chi2' = min(4095, chi2 +
MISS_PEN) and laterality bit l clear. Only bits 11:0 of MISS_PEN are used.

Packed codes above the range that packing gives (diagonal e above 9,
off-diagonal e above 10) never occur, because the store is written only
with packed values.

5.5 Pruning and retirement
--------------------------

Every child carries the sort key {chi2 (12 bits), parent rank (2 bits), hit
(0 for A or an empty road, 1 for B), sigma bit (1 for +1)}. Of all children
of one candidate on one layer, the four with the smallest keys survive, in
ascending key order, and take ranks 0 to 3 for the next layer. The result
does not depend on the order in which children arrive.

After layer 7 the rank-0 survivor is retired as the candidate's segment if
its hit count is at least ``MIN_HITS``. Otherwise the candidate ends without
a segment and is counted in ``SEG_REJECTED``.

Each window keeps only the muons whose event time lies in it, so that a
muon fitted in two successive windows is sent once, except as section 11
lists. With
T_LO = (-3 VDRIFT) >>> 7 and T_HI = (13 VDRIFT) >>> 7, the drift distances
dm of the event times -768 and 3328 TDC counts (section 5.4), a retired
survivor is sent as a segment only if T_LO <= t < T_HI (t signed, from the
record). Otherwise the candidate ends without a segment and is counted in
``SEG_OUTSIDE``. The hit-count rule is applied first, so a survivor with too
few hits is counted in ``SEG_REJECTED`` whatever its event time. A muon with
its event time in the last 768 counts of window n is thus sent by window
n+1, which holds all its hits through the copies, and a partial fit of it in
window n is not sent.

The manager stops issuing layers when fewer than 48 cycles remain before the
next tick (cycle 464 of the fit). Every candidate not finished by then is
retired as it stands, from the rank-0 survivor of its last completed layer
with the same hit-count and event-time rules, and the window is counted in
``WINDOWS_LATE``. The bank swap never waits.

An engine's segments of one window leave in ascending candidate order,
followed by one end-of-window beat. The engine's segment word is given in
section 6.2.

5.6 Hypothesis record
---------------------

A hypothesis is one 128-bit record, stored at one address of all four store
SRAMs (SRAM b holds bits 32b+31 to 32b). Its fields are given in the following
table.

==========  ======  ====================================================
Bits        Width   Field
==========  ======  ====================================================
127:112     16      x, signed
111:100     12      s, signed
99:86       14      t, signed
85:76       10      c00, packed diagonal
75:66       10      c11, packed diagonal
65:56       10      c22, packed diagonal
55:46       10      c01, packed off-diagonal
45:36       10      c02, packed off-diagonal
35:26       10      c12, packed off-diagonal
25:14       12      chi2, unsigned, 1/4 a unit
13:6        8       lat, bit l is the laterality on layer l
5:2         4       hits, number of hits used
1:0         2       0
==========  ======  ====================================================

A packed diagonal term is {e (4 bits), m (6 bits)} with value m for e = 0
and (64 + m) * 2^(e-1) otherwise. A value v is packed from
min(max(v, 0), 32767): e = 0 and m = v below 64, else
e = floor(log2 v) - 5 and m = (v >>> (e - 1)) - 64.

A packed off-diagonal term is {sign, e (4 bits), m (5 bits)} with magnitude m
for e = 0 and (32 + m) * 2^(e-1) otherwise. A value v is packed from
a = min(abs(v), 32767): e = 0 and m = a below 32, else
e = floor(log2 a) - 4 and m = (a >>> (e - 1)) - 32, with the sign set when v
is negative and the magnitude is not zero.

The store holds 256 records per engine. Slot valid bits live in reset flops.
A slot is freed once the last read of it has issued, so the store's read port
(A) and write port (B) never meet on one address. Port A serves parent reads
and port B survivor writes.

5.7 Update rate
---------------

Each lane starts one update every four cycles. With two lanes an engine has
256 update slots in a window. The full-load workload (6 candidates per engine
and window, both hypotheses of layer 1 and four on every later layer, two
hits in every road) needs 6 x (2 + 6 x 4) = 156 updates, 61% of the slots.
The candidate limit of 8 needs 208 (81%). From the store read of a
candidate's first parent to the write of its survivors takes at most 36
cycles, and the manager checks it with an assertion.

6 Merge and segment link
========================

6.1 Merge
---------

For each window the merge unit collects the segments of all four engines,
until every engine has sent its end-of-window beat for that window. A segment
of engine k and one of engine k+1 are duplicates when their x differ by at
most ``DUP_DX`` and their s by at most ``DUP_DS``. Of a duplicate pair the one
with the larger chi2 is removed (the one of engine k+1 on a tie) and counted
in ``SEG_DUPLICATES``. A segment removed by two pairs counts once. Every
pair is judged on the segments as sent, so the result does not depend on
arrival order.

The remaining segments are sorted by chi2, then x, then engine, then s, all
ascending, and the first four (or fewer) are sent on the segment link in that
order. A window with no segment sends nothing and takes no place in the
link buffer, which holds two windows. When a third window's segments are
ready and both are still held, the new window's segments are dropped and
counted in ``SEG_DROPPED``, at most four a window.

6.2 Segment word
----------------

The segment word on ``seg_data[63:0]`` is given in the following table. The
engine sends the same word in four 16-bit beats, bits 63:48 first, with x in
its local frame (local wire 0 = global wire 32k-2); the merge unit adds
512 (32k - 2) and saturates to 0..65535.

=========  ======  ====================================================
Bits       Width   Field
=========  ======  ====================================================
63:48      16      x at layer 0, unsigned, pu from the chamber's left edge
47:36      12      s, signed, pu per layer
35:22      14      t, signed, pu of drift distance
21:10      12      chi2, 1/4 a unit
9:6        4       hits
5:0        6       window number of the fitted window, low six bits
=========  ======  ====================================================

7 Memory BIST
=============

Memory BIST runs March C- at speed on ``clk_main`` on all 28 macros through
their BIST pins: ⇑(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇑(r0), with
all-zero and all-one words. On a two-port macro the first element writes
through port B and the rest run on port A. Every engine runs its own
sequencer on its six macros, started and collected by the top's sequencer,
which also tests the four calibration SRAMs.

BIST is started through the register port (``CONTROL.BIST_START``) or the TAP
(instruction ``BIST_START``). Entry stops hit intake, waits until every
engine is idle, and then holds every macro enable low for at least one cycle
on each side of each ``BIST_EN`` change. Hits that arrive from the start on
are counted in ``HITS_STOPPED`` and do not delay the entry. The window in
which BIST starts is fitted only if its tick reaches the engines before
their BIST begins; otherwise the exit clears its hits. BIST leaves every
word at zero, so its exit clears every valid state (calibration written
flags, occupancy maps, slot valid bits, candidate states), sets
``STATUS.CLEARED`` and restarts hit intake at the next tick. The link
buffer keeps its segments and sends them. The top waits at most 4096
cycles for the engines' results; an engine that has not finished by then
counts as failed, so BIST always ends once it has entered. The entry
itself has no time limit: it needs the engines to finish their fits and
the segment link to take their segments. The result is in ``STATUS`` and in
the TAP's ``BIST_STATUS`` register.

With idle engines BIST takes about 2,590 ``clk_main`` cycles from the
acknowledge of its start to ``STATUS.BIST_DONE``: March C- makes ten
accesses to each of 256 words, and entry and exit take a few tens of
cycles. An engine that times out adds at most 4,096 cycles. With busy
engines the entry first waits until they are idle.

8 Clocks, resets and clock gating
=================================

8.1 Clocks
----------

``clk_main`` (160 MHz), ``clk_cfg`` (40 MHz) and ``clk_test`` (25 MHz) are
mutually asynchronous. Each clock root has a test multiplexer: with
``test_mode`` set, every flop is clocked by ``clk_test``. There is no gate at
the root. The first gating level is one gate per engine at the engine's clock
entry, whose enable comes from a flop on the same ungated branch placed
beside the gate. The gate is open while any of these holds:

- ``rst_main_n`` asserted, and for 16 cycles after its release
- a hit waiting for the engine in the dispatcher
- the engine busy (a fit whose hit-bank reads are not yet over or whose
  copy clear is not yet done, candidates in progress, or segments to send)
- cycles 508 to 3 around each window tick
- a parameter write or status read pending for the engine
- memory BIST active
- ``test_mode`` or ``scan_en`` set

The test and register-port resets do not open it. All other gates are
local, derived from the load enable of a register bank.

8.2 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Each level synchronizes its own resets. A port whose domain
is in reset accepts no transfer: hits are dropped uncounted, ``seg_valid`` is
low and ``cfg_ack`` stays low. The minimum lengths and the effect of each
reset alone are given in the following table.

=============  ==========  ====================================================
Reset          Minimum     Effect when asserted alone
=============  ==========  ====================================================
rst_main_n     100 ns      Clears the main domain: windows, buffers, store,
                           merge, counters, parameters, calibration written
                           flags and the main side of the register port. A
                           register request that is pending waits and is
                           served after the release. A request that the main
                           side had completed before the reset is
                           acknowledged and not repeated, and the reset
                           clears what it wrote.
rst_cfg_n      100 ns      Clears the clk_cfg side of the register port.
                           ``cfg_ack`` stays low. An access that the main
                           side had already taken is completed there and its
                           acknowledge is discarded; the host repeats it.
rst_test_n     160 ns      Resets the TAP to Test-Logic-Reset with IDCODE
                           selected. A running BIST goes on. The TAP follows
                           TMS from the second rising edge of ``clk_test``
                           after the release.
=============  ==========  ====================================================

100 ns is four ``clk_cfg`` periods and 16 ``clk_main`` periods, which covers
the two-stage reset synchronizers and both synchronizers of the register
port's handshake. 160 ns is four ``clk_test`` periods.

9 Test
======

Scan uses mux-D flops with asynchronous reset, 4 chains in each engine and 4
in the top, 20 at the pins: engine k drives ``scan_out[4k+3:4k]`` from
``scan_in[4k+3:4k]`` and the top's own chains use bits 19 to 16. The chains
are stitched by placement. The TAP and the first stages of the reset
synchronizers lie outside the chains. ``test_mode`` and ``scan_en`` are
static within each mode, as given in the following table.

=========  =============  ===========  ========================================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ========================================
func       0              0            clk_main, clk_cfg, clk_test (TAP)
shift      1              1            clk_test on every flop
mbist      0              0            as func, with BIST running
=========  =============  ===========  ========================================

The TAP follows the IEEE 1149.1 state machine and instruction register on
``clk_test``, with ``rst_test_n`` as its reset. It has no boundary-scan
register and no EXTEST or SAMPLE/PRELOAD, and ``tap_tdo`` changes after the
rising edge. Its instructions are given in the interface specification.

10 Floorplan and budgets
========================

Starting utilization is the area of the synthesized standard cells, with
the scan flops as swapped and with the spare cells, over the area of the
rows of the floorplan, before any placement repair. It is measured on the
floorplan database with the synthesized netlist. Every engine's rows and
each main region of the top's rows are held to 62% within two points (60%
to 64%). The utilization after placement repair, with the buffers, clock
tree and hold cells that repair adds, is reported beside it as a figure
only. Islands of rows for link stages and repeaters are held to at most
80% after hold repair, which keeps at least 20% of their sites free.

Each level carries spare cells at about 1% of its standard cells, in
clusters of 13 cells spread on an even grid over its rows. A cluster holds
two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, a BUF4 and
two reset flops, with all inputs tied low through the cluster's own tie
cell. The flops are held in reset and never clocked, and they lie outside
the scan chains and the clock gating. The clusters are fixed in place
before placement, so that a later metal-only change finds them where the
integration notes list them.

10.1 Engine
-----------

The engine's four store macros (702.83 x 136.97 um) sit in two facing rows,
the upper row placed R0 and the lower row MX, so that their pins face the
lanes, manager and prune between the rows. The upper row leaves a passage at
its middle for the nets to the pin edge. The two hit-buffer macros sit
between the rows at the west and east edges, pins up, so that the nets
between the upper and lower halves cross the middle in one 813 um span. The
read capture flops of every macro stand in the two rows next to the keep-out,
each over its own pin, because the two-port macro's clock-to-output of
5.59 ns at the slow corner leaves about 0.1 ns for wire. The engine routes on
Metal1 to Metal5, with its grid on Metal5 and TopMetal1 and its supply pins
on TopMetal1.

The outline follows from the measured area at 62% of the rows. The figures
are given in the following table (run records of 2026-12-24 and 2026-12-26
in runs/).

===========================  ==================  ===================  ==========================
Figure                       Plan                At RTL freeze        Release 1.2
===========================  ==================  ===================  ==========================
Logic cells                  28,000              76,995 (LANES = 2)   81,683 with 819 spare
                                                                      cells (63 clusters)
Cell area with scan          0.56 mm2            1.420 mm2            1.508 mm2
Macro area                   0.484 mm2           0.484 mm2 (0.678     0.484 mm2 (0.678 mm2
                                                 mm2 with keep-outs)  with keep-outs)
Outline                      1.65 x 1.02 mm      1.646 x 1.807 mm     1.646 x 1.890 mm
===========================  ==================  ===================  ==========================

The width of 1645.92 um is set by the two store macros of a row and the
240 um passage between them. The cell area of 1,507,746 um2 at 62% needs
2.432 mm2 of rows, and the macros with their keep-outs block 0.678 mm2
more, so the height comes out at 1889.5 um, rounded up to the row grid as
1890.00 um. The rows then start at 62.1%. Release 1.1 kept the outline of
RTL freeze (1806.84 um) after the window overlap of section 5.1 had added
about 5% to the cells, and its rows started at 65.2%.

A lane holds eleven two-stage multipliers, because one update needs about
44 16x16 products in its four-cycle frame. That makes a lane about 24,000
cells and the engine 2.7 times the plan.

10.2 Top
--------

The top's own logic lies in three strips around the 2x2 block of engines
(E0 southwest, E1 northwest, E2 northeast, E3 southeast; the north row R0,
the south row MX, all engine pins facing a strip). The top's units are
assigned to the strips by hierarchy, as given in the following table. The
main regions of rows are sized from their own units' synthesized area with
scan at 62%.

================================  =============================  ================  ==========
Units                             Place                          Area with scan    Cells
================================  =============================  ================  ==========
Dispatcher, merge, calibration,   North strip, main region       910,450 um2       32,103
register port and registers,
BIST, hit ports, links of E1
and E2, north reset and warm-up,
glue, spare cells
TAP, clock multiplexers, reset    Corner region at the           4,630 um2         201
synchronizers of the              southwest corner
configuration and test clocks
Links of E0 and E3                One island per link stage      52,378 um2        912
                                  along the south and west
                                  strips
Clock gates of E0 and E3 with     Clock island at the engine's   36 um2 each       2 each
their enable flops                clock pin
South reset synchronizer, its     No region: fixed at the        559 um2           18
warm-up counter and the gates     middle of the link registers
behind it                         that it clears
================================  =============================  ================  ==========

Each strip is as wide as the larger of its crossing nets at half the tracks
left on the layers along it, or its main region of rows. Down the west strip
that is Metal4 (0.48 um pitch, 85% left) and TopMetal1 (3.28 um, 85% left,
less the tracks under its 2.2 um straps), 0.98 nets per um. Along the south
strip it is Metal3 (0.42 um, 50% left) and Metal5 (0.42 um, 85% left), 1.6
nets per um. The west strip carries 236 crossing nets (the nets of E0 and
E3 that reach the north, the south pins, the north engines' scan pins and
the corner region's nets to the north strip), and the south strip 209. The
hit pins lie beside the north strip below the calibration SRAMs, so no hit
net runs down the west strip. This also breaks the loop in which the north
strip's height would set the hit pins' span, the span the west strip's
nets, and these the core width and the north strip's height.

Outside the main regions the strips hold islands of rows, and the rest of
them is a routing channel without rows. There is an island for each of the
four stages of E0's and E3's links, sized for twice its cells with scan
and placed along the path from the engine's pin edge through the south
strip and up the west strip, in two lanes, the last stage at the top of the
west strip. The link's clock gates and ties stand with the stage whose
registers they feed. Repeater islands for the crossing nets' buffers, the
clock trunk and hold repair lie across the strips every 400 um (22.68 um
high in the west strip, 60.48 um wide in the south strip) where no link
island stands, and a clock island lies under the clock pin of E0 and of
E3. An island is at least 60 um wide, so that it meets a power and a ground
strap of the 50.4 um TopMetal1 grid. The regions hold their cells through
global placement and are then removed, because the legalizer keeps every
cell outside a region's group out of its rows, and repair, the clock tree
and the port buffers need rows there. The scan enable runs up the west
strip on a trunk of buffers to the north strip, where its tree starts.

The outline is derived in the following table.

=========================  ==========================================================
Figure                     Derivation
=========================  ==========================================================
West strip                 236 nets at 0.98 per um and the 10 um keep-out: 251.04 um
South strip                209 nets at 1.6 per um and the 20 um keep-out: 151.20 um
North strip                910,450 um2 at 62% (1.468 mm2) and the calibration SRAMs
                           with keep-outs (0.242 mm2) over the core width, with the
                           20 um keep-out: 502.74 um
Corner region              4,630 um2 at 62%: 247.20 x 30.24 um
Engine block               2 x 1645.92 + 20.16 = 3312.00 um wide, 2 x 1890.00 + 20.16
                           = 3800.16 um high
Core                       3563.04 x 4456.62 um, on the row grid 3563.04 x 4452.84 um
Die                        core and 50.4 um margins: 3.664 x 4.557 mm (16.70 mm2)
=========================  ==========================================================

The die grows from the 16.10 mm2 of release 1.1 because the engines grew by
83.16 um each and the west strip by 3 um. The north strip comes out at
503 um against 495 um in release 1.1, because its units now hold all the
north logic at 62% where release 1.1 had rows in the west strip that north
logic filled. The die ceiling of 17.0 mm2 depends on where the units sit:
north logic costs about 1.66 um2 of die for each um2 of cells in the north
or south strip and 1.93 um2 in the west strip. With every unit but the
corner's and the links in the north strip, as here, the ceiling leaves
82 um of die height.

The channels between engines are 20 um and carry power only. The top routes
to TopMetal1, with its ring and grid on TopMetal1 and TopMetal2 and five
supply taps per rail (two north, two south, one east).

10.3 Clock and power budgets
----------------------------

The planned main-clock insertion delay is 3.3 to 4.2 ns from the corner
(limit 5.1 ns), with skew over all clk_main registers, engines included, at
most 0.7 ns; the top's own branches are delayed to the engines' latency. The
static drop limit of 2% at 1.25 times full-load power is 1.6% at full load,
shared as 0.5% in the engine and 1.1% in the top. The split was first 0.6%
and 1.0%, and moved once the routed engine reached 0.43% with a denser
TopMetal1 grid while the top's ring carried most of the drop at the measured
761 mW.

The top's grid is sized for 761 mW times 1.25, 0.79 A a rail, fed at five
taps a rail on TopMetal2 (two north, two south, one east). An engine draws
156 mA at 187 mW through 33 TopMetal1 pins a net, 4.7 mA a pin. One 16 um
TopMetal2 strap lies over every engine pin at the pins' 25.2 um pitch,
which leaves 9.2 um between the power and ground straps (rule TM2.bR asks
for 5 um) and covers 63% of the engines. A strap has 0.91 mOhm/um and is
fed from both ends of its 3634 um column, so its own drop stays under 4 mV.
The straps run on through the strips to the ring, with a 16 um TopMetal1
strap beneath each one there to carry the current past the other net's
15 um TopMetal2 bars, which run east to west at a 50 um pitch. The ring is
19 um wide with 5 um spacing and fills 47 um of the 50.4 um core margin.
The north and south taps are centred on the two engine columns, at a
quarter and three quarters of their span, and the east tap sits at the
foot of the engines. The TopMetal1 beneath a strap ends 2.3 um from the
engines, their obstruction plus the TopMetal1 space, with a row of TopVia2
cuts at that end, and every strap column over the engines carries a row of
cuts at each end, 4.2 um from it, so that the drop analysis feeds the straps
over the south engines from the south strip too (run records
2026-12-25-top-drop.rst and 2026-12-26-outline.rst). The 761 mW that sized
the grid came from register activity carried through the logic. With every
net of the routed netlists annotated, full load is 323.7 mW at the typical
corner (385.6 mW in sign-off) on the layouts of commit 40ea3fd, within the
planned 250 to 400 mW (run record 2026-12-26-outline.rst); the release
layouts read 385.0 mW in sign-off (run record 2026-12-27-bist.rst).

Standard-cell power must stay at most 15% of full load when idle and at
most 40% under partial load. Full load is the sustained workload at peak
occupancy (bench run ``workload``), idle has no hits (``idle``), and partial
load feeds one engine at the full per-engine rate (``partial``). The power
is taken from the routed layouts, annotated with the activity of each run
over four whole windows of its steady part.

10.4 RTL freeze
---------------

The RTL was frozen as of commit 55f9420, whose last change is the reset
synchronizer's test bypass. The outlines of section 10.1 and 10.2 were fixed
with it, and were derived again for release 1.2 from the measured areas at
62% with the spare cells. A later RTL change needs its reason from a report, review or test,
and a new run of every level. One change followed: the window overlap of
section 5.1 and the event-time rule of section 5.5, whose reason is case S2
of the design review (a muon that straddles a tick is split). It adds 622
flops and about 4,800 cells to an engine, within the frozen outline. A
second change, to the top alone, mends two faults of memory BIST: hits
dropped while intake is stopped no longer keep the calibration units busy,
so BIST enters under any hit traffic, and the BIST status crosses to the
TAP in the order that the interface specification, section 3, gives, so
that every capture is coherent.

11 Open items
=============

A straddling muon loses a layer's hit when another hit of the new window
falls on its copy's wire, and a repeated hit late in window n is never
copied. Because a muon's event time shifts by VDRIFT/8 between the frames of
two windows, which is not a whole number of pu unless ``VDRIFT`` is a
multiple of 8, a band of about 1 pu at each boundary is sent by both windows
or by neither. Fits near a boundary that differ between the two windows (a
partial fit, other neighbours in a road, or two engines that hold an
overlap wire's copy differently) can also be sent twice or not at all, and
the merge removes duplicates only within one window.

A muon whose hits all lie in one wire column (a slope under about 36 pu a
layer, with lateralities that alternate with the stagger) fits its mirror
track as well as its own: reflected about the column, with s negated and t
shifted by about 256 pu. Retirement keeps whichever the key order favours,
and the event-time rule then acts on the mirror's t. Across a tick such a
muon can be sent by the wrong window, by both windows or by neither (6 of
2,455 drawn, 0.24%, at default parameters with a front-end latency of 19 to
24 cycles). Away from a tick about 1.5% of muons with slopes up to 40 pu a
layer get a fit 110 to 260 pu off in x and t. The fit is the one that
section 5.4 specifies, and the requirements set no target for this case.
