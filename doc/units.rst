==============================
Rakaposhi-TF: unit interfaces
==============================

1 Units
=======

The top contains ``tf_calib`` (x4), ``tf_dispatch``, ``tf_merge``,
``tf_cfg_port``, ``tf_regs``, ``tf_clk_rst``, ``tf_tap``, ``tf_mbist`` and the
four engines. The engine contains ``tf_ingress``, ``tf_hit_buffer``,
``tf_hyp_manager``, ``tf_kalman_lane`` (x ``LANES``) with ``tf_mul16`` and
``tf_recip``, ``tf_prune``, ``tf_hyp_store``, ``tf_engine_regs`` and its own
``tf_mbist``. SRAMs, clock gates, clock multiplexers and synchronizers are
reached only through the wrappers below. All units are clocked on the rising
edge and reset asynchronously, active low (``rst_n``), except where stated.

2 Wrappers
==========

2.1 tf_sram_sp
--------------

``tf_sram_sp`` holds one ``RM_IHPSG13_1P_256x32_c2_bm_bist`` with ``A_DLY``
tied high and ``A_CLK`` and ``A_BIST_CLK`` on ``clk``. The read data is
captured in flops at the macro's pins, which load only after a read. A
request in cycle c returns ``rdata`` in cycle c+2 and holds it until the next
read. The macro is enabled only in a cycle with a request. Its ports are given
in the following table.

==============  =====  =====  ============================================
Port            Dir    Width  Function
==============  =====  =====  ============================================
clk             in     1      clock
rst_n           in     1      reset of the capture valid flag
req             in     1      access in this cycle
we              in     1      write (else read)
addr            in     8      word address
wdata           in     32     write data
wmask           in     32     write bit mask, 1 writes the bit
rdata           out    32     captured read data
bist_en         in     1      BIST owns the macro (BIST_EN)
bist_req        in     1      BIST access in this cycle
bist_we         in     1      BIST write
bist_addr       in     8      BIST address
bist_data       in     1      BIST background: every bit written as this
==============  =====  =====  ============================================

An assertion in the wrapper fails when ``req`` is high while ``bist_en`` is
high, or when ``req`` or ``bist_req`` is high in the cycle before or after a
change of ``bist_en``.

2.2 tf_sram_tp
--------------

``tf_sram_tp`` holds one ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Port A reads
and port B writes. It has ``rd_req``, ``rd_addr``, ``rdata`` (as for
``tf_sram_sp``), ``wr_req``, ``wr_addr``, ``wr_data``, ``wr_mask``, and the
BIST ports of ``tf_sram_sp`` with one more input, ``bist_port_b``, which
sends a BIST write to port B. BIST reads always use port A. The same
assertions apply, and another fails when both ports address one word in the
same cycle.

2.3 Clock and reset cells
-------------------------

==================  ==============================================  ==================
Wrapper             Ports                                           Cell
==================  ==============================================  ==================
tf_clock_gate       clk, enable, test_enable, gclk                  sg13g2_slgcp_1
tf_clock_mux        clk0, clk1, select, clk_out                     sg13g2_mux2_2
tf_sync             clk, rst_n, d, q (two stages; parameter WIDTH)  flops
tf_reset_sync       clk, rst_n_in, test_mode, rst_n_out             flops, mux
==================  ==============================================  ==================

``tf_reset_sync`` asserts its output at once and releases it after two clock
edges. With ``test_mode`` set it passes ``rst_n_in`` straight through, so that
the reset is controlled from the pin in scan.

3 tf_mbist
==========

``tf_mbist`` sequences March C- on N macros through one broadcast BIST bus and
checks every macro's read data two cycles after each read. Parameters:
``N_MACROS``, ``TP_MASK`` (bit i set for a two-port macro) and ``N_ENGINES``
(0 in an engine, 4 in the top). Its ports are given in the following table.

=================  =====  ==============  ========================================
Port               Dir    Width           Function
=================  =====  ==============  ========================================
clk, rst_n         in     1               clock and reset
start              in     1               one-cycle start
intake_stop        out    1               top: stop hit intake (start to exit)
idle               in     1               top: dispatcher empty, engines idle
busy, done, fail   out    1               status; done and fail hold until start
bist_en            out    1               BIST_EN of every macro
bist_req, bist_we  out    1               broadcast access
bist_port_b        out    1               write through port B
bist_addr          out    8               broadcast address
bist_data          out    1               background bit
rdata              in     32*N_MACROS     captured read data of every macro
engine_run         out    N_ENGINES       bist_run of each engine
engine_done        in     N_ENGINES       bist_done of each engine
engine_fail        in     N_ENGINES       bist_fail of each engine
clear              out    1               one cycle at BIST exit
=================  =====  ==============  ========================================

4 tf_kalman_lane
================

A lane takes one update (one parent against its road on one layer) at most
every four cycles and returns its children one a cycle. Its latency from
``issue_valid`` to the last child is fixed at 22 cycles or less. Its ports are
given in the following table. Parameters arrive as static inputs.

================  =====  =====  ===============================================
Port              Dir    Width  Function
================  =====  =====  ===============================================
clk, rst_n        in     1      clock and reset
issue_valid       in     1      start an update
issue_ready       out    1      high when an update can start this cycle
issue_record      in     128    parent record as stored
issue_layer       in     3      layer l (1 to 7)
issue_rank        in     2      parent rank
issue_cand        in     3      candidate index, returned with the children
issue_hit_valid   in     2      road hits A (bit 0) and B (bit 1)
issue_hit_wire    in     12     local wires, A in bits 5:0
issue_hit_time    in     32     td of the hits, A in bits 15:0
vdrift, v_hit     in     16     parameters VDRIFT and V_HIT
miss_pen          in     12     parameter MISS_PEN
child_valid       out    1      one child this cycle
child_record      out    128    child record, packed
child_key         out    16     sort key {chi2, rank, hit, sigma}
child_cand        out    3      candidate index
child_last        out    1      last child of the update
================  =====  =====  ===============================================

``tf_mul16`` is a two-stage 16x16 multiplier with a parameter for each
operand's signedness. ``tf_recip`` gives y1 and sh of the datasheet from S.
