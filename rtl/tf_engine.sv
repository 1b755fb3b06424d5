// ============================================================================
// tf_engine.sv
// Fitting engine partition
// ============================================================================

module tf_engine #(
  parameter int LANES = 2
) (
  input  logic        clk_main,
  input  logic        rst_main_n,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,

  input  logic        hit_valid,
  input  logic        hit_tick,
  input  logic [2:0]  hit_layer,
  input  logic [5:0]  hit_wire,
  input  logic [15:0] hit_time,

  output logic        seg_valid,
  output logic        seg_eow,
  output logic        seg_last,
  output logic [15:0] seg_data,

  input  logic        par_we,
  input  logic [3:0]  par_addr,
  input  logic [15:0] par_data,

  input  logic        sts_req,
  input  logic [3:0]  sts_addr,
  output logic [15:0] sts_data,
  output logic        sts_ack,

  input  logic        bist_run,
  output logic        bist_done,
  output logic        bist_fail,

  output logic        eng_busy,
  input  logic        eng_clear
);

  localparam int LISTS = LANES + 3;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic clk;
  logic rst_n;

  assign clk = clk_main;

  tf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_main_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 4'd0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic        in_hit_valid;
  logic        in_hit_tick;
  logic [2:0]  in_hit_layer;
  logic [5:0]  in_hit_wire;
  logic [15:0] in_hit_time;
  logic        in_par_we;
  logic [3:0]  in_par_addr;
  logic [15:0] in_par_data;
  logic        in_sts_req;
  logic [3:0]  in_sts_addr;
  logic        in_bist_run;
  logic        in_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_hit_valid <= 1'b0;
      in_hit_tick  <= 1'b0;
      in_par_we    <= 1'b0;
      in_sts_req   <= 1'b0;
      in_bist_run  <= 1'b0;
      in_clear     <= 1'b0;
    end else begin
      in_hit_valid <= hit_valid;
      in_hit_tick  <= hit_tick & hit_valid;
      in_par_we    <= par_we;
      in_sts_req   <= sts_req;
      in_bist_run  <= bist_run;
      in_clear     <= eng_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) begin
      in_hit_layer <= hit_layer;
      in_hit_wire  <= hit_wire;
      in_hit_time  <= hit_time;
    end
    if (par_we) begin
      in_par_addr <= par_addr;
      in_par_data <= par_data;
    end
    if (sts_req) in_sts_addr <= sts_addr;
  end

  // ==========================================================================
  // Parameters and status
  // ==========================================================================

  logic [15:0] vdrift;
  logic [15:0] v_hit;
  logic [15:0] p_x;
  logic [15:0] p_s;
  logic [15:0] p_t;
  logic [15:0] p_xt;
  logic [15:0] seed_d;
  logic [11:0] miss_pen;
  logic [3:0]  min_hits;
  logic [3:0]  cand_max;

  logic        busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic [8:0]  slots_free;
  logic [15:0] regs_sts_data;
  logic        regs_sts_ack;

  logic        inc_window;
  logic        inc_update;
  logic [2:0]  inc_lane_cycles;
  logic        inc_candidate;
  logic [6:0]  inc_cand_dropped;
  logic        inc_hit_accepted;
  logic        inc_hit_repeated;
  logic        inc_road_extra;
  logic        inc_window_late;
  logic        inc_segment;
  logic        inc_seg_rejected;
  logic        inc_seg_outside;

  tf_engine_regs u_regs (
    .clk              (clk),
    .rst_n            (rst_n),
    .par_we           (in_par_we),
    .par_addr         (in_par_addr),
    .par_data         (in_par_data),
    .vdrift           (vdrift),
    .v_hit            (v_hit),
    .p_x              (p_x),
    .p_s              (p_s),
    .p_t              (p_t),
    .p_xt             (p_xt),
    .seed_d           (seed_d),
    .miss_pen         (miss_pen),
    .min_hits         (min_hits),
    .cand_max         (cand_max),
    .sts_req          (in_sts_req),
    .sts_addr         (in_sts_addr),
    .sts_data         (regs_sts_data),
    .sts_ack          (regs_sts_ack),
    .busy             (busy),
    .bist_done        (mbist_done),
    .bist_fail        (mbist_fail),
    .slots_free       (slots_free),
    .inc_window       (inc_window),
    .inc_update       (inc_update),
    .inc_lane_cycles  (inc_lane_cycles),
    .inc_candidate    (inc_candidate),
    .inc_cand_dropped (inc_cand_dropped),
    .inc_hit_accepted (inc_hit_accepted),
    .inc_hit_repeated (inc_hit_repeated),
    .inc_road_extra   (inc_road_extra),
    .inc_window_late  (inc_window_late),
    .inc_segment      (inc_segment),
    .inc_seg_rejected (inc_seg_rejected),
    .inc_seg_outside  (inc_seg_outside)
  );

  // event-time limits of the window
  logic [17:0] vdrift_3;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [18:0] vdrift_3_negative;
  logic [19:0] vdrift_13;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] time_low;
  logic [13:0] time_high;

  assign vdrift_3          = {1'b0, vdrift, 1'b0} + 18'(vdrift);
  assign vdrift_3_negative = 19'd0 - 19'(vdrift_3);
  assign vdrift_13         = {1'b0, vdrift, 3'd0} + {2'd0, vdrift, 2'd0} + 20'(vdrift);

  always_ff @(posedge clk) begin
    time_low  <= {{2{vdrift_3_negative[18]}}, vdrift_3_negative[18:7]};
    time_high <= {1'b0, vdrift_13[19:7]};
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  // Macros 0 and 1 are the hit buffer banks, 2 to 5 the store.
  logic         bist_en;
  logic         bist_req;
  logic         bist_we;
  logic         bist_port_b;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic [63:0]  buffer_bist_rdata;
  logic [127:0] store_bist_rdata;
  logic         mbist_busy;
  logic         mbist_clear;
  logic         clear;

  tf_mbist #(
    .N_MACROS  (6),
    .TP_MASK   (6'b111100),
    .N_ENGINES (0)
  ) u_mbist (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (in_bist_run),
    /* verilator lint_off PINCONNECTEMPTY */
    .intake_stop (),
    /* verilator lint_on PINCONNECTEMPTY */
    .idle        (~busy),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail        (mbist_fail),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_port_b (bist_port_b),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .rdata       ({store_bist_rdata, buffer_bist_rdata}),
    /* verilator lint_off PINCONNECTEMPTY */
    .engine_run  (),
    /* verilator lint_on PINCONNECTEMPTY */
    .engine_done (1'b0),
    .engine_fail (1'b0),
    .clear       (mbist_clear)
  );

  assign clear = in_clear | mbist_clear;

  // ==========================================================================
  // Ingress and hit buffer
  // ==========================================================================

  logic         buffer_write_req;
  logic [7:0]   buffer_write_addr;
  logic [31:0]  buffer_write_data;
  logic [31:0]  buffer_write_mask;
  logic         buffer_copy_req;
  logic [31:0]  buffer_copy_data;
  logic         fill_bank;
  logic         swap;
  logic [287:0] read_map;
  logic         copy_pending;

  logic         hit_read_req;
  logic [7:0]   hit_read_addr;
  logic [31:0]  hit_read_data;
  logic         hit_reads_done;

  tf_ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .fit_reads_done (hit_reads_done),
    .hit_valid      (in_hit_valid),
    .hit_tick       (in_hit_tick),
    .hit_layer      (in_hit_layer),
    .hit_wire       (in_hit_wire),
    .hit_time       (in_hit_time),
    .write_req      (buffer_write_req),
    .write_addr     (buffer_write_addr),
    .write_data     (buffer_write_data),
    .write_mask     (buffer_write_mask),
    .copy_req       (buffer_copy_req),
    .copy_data      (buffer_copy_data),
    .fill_bank      (fill_bank),
    .swap           (swap),
    .read_map       (read_map),
    .copy_pending   (copy_pending),
    .hit_accepted   (inc_hit_accepted),
    .hit_repeated   (inc_hit_repeated)
  );

  tf_hit_buffer u_hit_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_bank  (fill_bank),
    .write_req  (buffer_write_req),
    .write_addr (buffer_write_addr),
    .write_data (buffer_write_data),
    .write_mask (buffer_write_mask),
    .copy_req   (buffer_copy_req),
    .copy_data  (buffer_copy_data),
    .read_req   (hit_read_req),
    .read_addr  (hit_read_addr),
    .read_data  (hit_read_data),
    .bist_en    (bist_en),
    .bist_req   (bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_rdata (buffer_bist_rdata)
  );

  // ==========================================================================
  // Hypothesis store
  // ==========================================================================

  logic         store_read_req;
  logic [7:0]   store_read_slot;
  logic         store_read_free;
  logic [127:0] store_read_data;
  logic         store_write_req;
  logic [7:0]   store_write_slot;
  logic [127:0] store_write_data;
  logic         store_release_req;
  logic [5:0]   store_release_group;
  logic [5:0]   free_group;
  logic         free_group_valid;

  tf_hyp_store u_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .read_req         (store_read_req),
    .read_slot        (store_read_slot),
    .read_free        (store_read_free),
    .read_data        (store_read_data),
    .write_req        (store_write_req),
    .write_slot       (store_write_slot),
    .write_data       (store_write_data),
    .release_req      (store_release_req),
    .release_group    (store_release_group),
    .free_group       (free_group),
    .free_group_valid (free_group_valid),
    .slots_free       (slots_free),
    .bist_en          (bist_en),
    .bist_req         (bist_req),
    .bist_we          (bist_we),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_port_b      (bist_port_b),
    .bist_rdata       (store_bist_rdata)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]     issue_valid;
  logic [LANES-1:0]     issue_ready;
  logic [127:0]         issue_record;
  logic [2:0]           issue_layer;
  logic [1:0]           issue_rank;
  logic [2:0]           issue_cand;
  logic [1:0]           issue_hit_valid;
  logic [11:0]          issue_hit_wire;
  logic [31:0]          issue_hit_time;

  logic [LANES-1:0]     child_valid;
  logic [LANES*128-1:0] child_record;
  logic [LANES*16-1:0]  child_key;
  logic [LANES*3-1:0]   child_cand;
  logic [LANES-1:0]     child_last;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    tf_kalman_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .issue_valid     (issue_valid[k]),
      .issue_ready     (issue_ready[k]),
      .issue_record    (issue_record),
      .issue_layer     (issue_layer),
      .issue_rank      (issue_rank),
      .issue_cand      (issue_cand),
      .issue_hit_valid (issue_hit_valid),
      .issue_hit_wire  (issue_hit_wire),
      .issue_hit_time  (issue_hit_time),
      .vdrift          (vdrift),
      .v_hit           (v_hit),
      .miss_pen        (miss_pen),
      .child_valid     (child_valid[k]),
      .child_record    (child_record[128*k +: 128]),
      .child_key       (child_key[16*k +: 16]),
      .child_cand      (child_cand[3*k +: 3]),
      .child_last      (child_last[k])
    );
  end

  // ==========================================================================
  // Prune
  // ==========================================================================

  logic         open_req;
  logic [2:0]   open_cand;
  logic [2:0]   open_updates;
  logic         list_free;
  logic         prune_idle;
  logic         survivor_req;
  logic [7:0]   survivor_slot;
  logic [127:0] survivor_data;
  logic [2:0]   survivor_cand;
  logic [1:0]   survivor_rank;
  logic         survivor_last;

  tf_prune #(
    .LANES (LANES),
    .LISTS (LISTS)
  ) u_prune (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .open_req         (open_req),
    .open_cand        (open_cand),
    .open_updates     (open_updates),
    .list_free        (list_free),
    .child_valid      (child_valid),
    .child_record     (child_record),
    .child_key        (child_key),
    .child_cand       (child_cand),
    .child_last       (child_last),
    .free_group       (free_group),
    .free_group_valid (free_group_valid),
    .write_req        (survivor_req),
    .write_slot       (survivor_slot),
    .write_data       (survivor_data),
    .write_cand       (survivor_cand),
    .write_rank       (survivor_rank),
    .write_last       (survivor_last),
    .idle             (prune_idle)
  );

  // ==========================================================================
  // Manager
  // ==========================================================================

  logic        manager_seg_valid;
  logic        manager_seg_eow;
  logic        manager_seg_last;
  logic [15:0] manager_seg_data;

  tf_hyp_manager #(
    .LANES (LANES)
  ) u_manager (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clear               (clear),
    .vdrift              (vdrift),
    .p_x                 (p_x),
    .p_s                 (p_s),
    .p_t                 (p_t),
    .p_xt                (p_xt),
    .seed_d              (seed_d),
    .min_hits            (min_hits),
    .cand_max            (cand_max),
    .time_low            (time_low),
    .time_high           (time_high),
    .bist_active         (mbist_busy),
    .swap                (swap),
    .read_map            (read_map),
    .hit_read_req        (hit_read_req),
    .hit_read_addr       (hit_read_addr),
    .hit_read_data       (hit_read_data),
    .hit_reads_done      (hit_reads_done),
    .store_read_req      (store_read_req),
    .store_read_slot     (store_read_slot),
    .store_read_free     (store_read_free),
    .store_read_data     (store_read_data),
    .store_release_req   (store_release_req),
    .store_release_group (store_release_group),
    .store_write_req     (store_write_req),
    .store_write_slot    (store_write_slot),
    .store_write_data    (store_write_data),
    .free_group          (free_group),
    .open_req            (open_req),
    .open_cand           (open_cand),
    .open_updates        (open_updates),
    .list_free           (list_free),
    .prune_idle          (prune_idle),
    .survivor_req        (survivor_req),
    .survivor_slot       (survivor_slot),
    .survivor_data       (survivor_data),
    .survivor_cand       (survivor_cand),
    .survivor_rank       (survivor_rank),
    .survivor_last       (survivor_last),
    .issue_valid         (issue_valid),
    .issue_ready         (issue_ready),
    .issue_record        (issue_record),
    .issue_layer         (issue_layer),
    .issue_rank          (issue_rank),
    .issue_cand          (issue_cand),
    .issue_hit_valid     (issue_hit_valid),
    .issue_hit_wire      (issue_hit_wire),
    .issue_hit_time      (issue_hit_time),
    .seg_valid           (manager_seg_valid),
    .seg_eow             (manager_seg_eow),
    .seg_last            (manager_seg_last),
    .seg_data            (manager_seg_data),
    .busy                (busy),
    .inc_window          (inc_window),
    .inc_update          (inc_update),
    .inc_lane_cycles     (inc_lane_cycles),
    .inc_candidate       (inc_candidate),
    .inc_cand_dropped    (inc_cand_dropped),
    .inc_road_extra      (inc_road_extra),
    .inc_window_late     (inc_window_late),
    .inc_segment         (inc_segment),
    .inc_seg_rejected    (inc_seg_rejected),
    .inc_seg_outside     (inc_seg_outside)
  );

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // A tick takes three cycles to reach the manager, and busy covers them so
  // that the branch clock gate never closes under it. Busy also holds until
  // the other bank has been cleared for copies after the fit's last read.
  logic tick_passing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_passing <= 1'b0;
      seg_valid <= 1'b0;
      seg_eow   <= 1'b0;
      seg_last  <= 1'b0;
      sts_ack   <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      eng_busy  <= 1'b0;
    end else begin
      seg_valid <= manager_seg_valid;
      seg_eow   <= manager_seg_eow;
      seg_last  <= manager_seg_last;
      sts_ack   <= regs_sts_ack;
      bist_done <= mbist_done & in_bist_run;
      bist_fail <= mbist_fail & mbist_done & in_bist_run;
      tick_passing <= in_hit_tick;
      eng_busy  <= busy | in_hit_tick | tick_passing | swap | copy_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (manager_seg_valid) seg_data <= manager_seg_data;
    if (regs_sts_ack)      sts_data <= regs_sts_data;
  end

endmodule
