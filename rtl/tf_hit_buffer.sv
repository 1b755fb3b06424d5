// ============================================================================
// tf_hit_buffer.sv
// Ping-pong pair of hit buffer banks
// ============================================================================

module tf_hit_buffer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fill_bank,

  // filling bank
  input  logic        write_req,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,

  // copy into the other bank
  input  logic        copy_req,
  input  logic [31:0] copy_data,

  // reading bank
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] bist_rdata
);

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic [1:0]  bank_req;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [31:0] bank_wdata [2];
  logic [31:0] bank_rdata [2];

  // A copy shares the address and mask of the hit that it comes with.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (fill_bank == b[0]) begin
        bank_req[b]   = write_req;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = write_addr;
        bank_wdata[b] = write_data;
      end else if (copy_req) begin
        bank_req[b]   = 1'b1;
        bank_we[b]    = 1'b1;
        bank_addr[b]  = write_addr;
        bank_wdata[b] = copy_data;
      end else begin
        bank_req[b]   = read_req;
        bank_we[b]    = 1'b0;
        bank_addr[b]  = read_addr;
        bank_wdata[b] = copy_data;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    tf_sram_sp u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .req       (bank_req[b]),
      .we        (bank_we[b]),
      .addr      (bank_addr[b]),
      .wdata     (bank_wdata[b]),
      .wmask     (write_mask),
      .rdata     (bank_rdata[b]),
      .bist_en   (bist_en),
      .bist_req  (bist_req),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_data (bist_data)
    );
  end

  assign bist_rdata = {bank_rdata[1], bank_rdata[0]};

  // ==========================================================================
  // Read data select and stage
  // ==========================================================================

  // The bank of each read follows it until its data is staged, because a
  // tick can swap the banks while the read is in flight. The stage is the only
  // functional load of the capture flops, so that they can sit at the macro
  // pins.
  logic read_pending;
  logic read_arrived;
  logic read_bank_1;
  logic read_bank_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= read_req;
      read_arrived <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (read_req)     read_bank_1 <= ~fill_bank;
    if (read_pending) read_bank_2 <= read_bank_1;
    if (read_arrived) read_data   <= bank_rdata[read_bank_2];
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  /* verilator lint_off SYNCASYNCNET */
  assert_no_read_during_bist: assert property (
    @(posedge clk) disable iff (!rst_n)
      !((read_req || write_req) && bist_en)
  );

  assert_copy_apart: assert property (
    @(posedge clk) disable iff (!rst_n)
      copy_req |-> !read_req && !bist_en
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
