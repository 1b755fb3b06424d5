// ============================================================================
// tf_sram_tp_tb.sv
// Unit bench of the two-port SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module tf_sram_tp_tb;

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        rd_req      = 1'b0;
  logic [7:0]  rd_addr     = 8'd0;
  logic [31:0] rdata;
  logic        wr_req      = 1'b0;
  logic [7:0]  wr_addr     = 8'd0;
  logic [31:0] wr_data     = 32'd0;
  logic [31:0] wr_mask     = 32'd0;
  logic        bist_en     = 1'b0;
  logic        bist_req    = 1'b0;
  logic        bist_we     = 1'b0;
  logic [7:0]  bist_addr   = 8'd0;
  logic        bist_data   = 1'b0;
  logic        bist_port_b = 1'b0;

  tf_sram_tp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rdata       (rdata),
    .wr_req      (wr_req),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .wr_mask     (wr_mask),
    .bist_en     (bist_en),
    .bist_req    (bist_req),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_port_b (bist_port_b)
  );

  always #3.125 clk = ~clk;

  initial begin
    #50000;
    $error("watchdog expired");
    $finish;
  end

  logic [31:0] model [256];

  // ==========================================================================
  // Pipelined check of port A reads
  // ==========================================================================

  // Expected data of a read issued two cycles ago
  logic        read_1    = 1'b0;
  logic        read_2    = 1'b0;
  logic [31:0] expect_1;
  logic [31:0] expect_2;
  logic [31:0] held;
  int          reads_checked = 0;

  always @(negedge clk) begin
    if (read_2) begin
      if (rdata !== expect_2) $error("port A read gave %08h, expected %08h", rdata, expect_2);
      held = rdata;
      reads_checked++;
    end else if (rst_n && reads_checked > 0 && rdata !== held) begin
      $error("rdata changed without a read");
    end
  end

  // Sampled before the stimulus of this cycle is applied
  always @(posedge clk) begin
    read_2   <= read_1;
    expect_2 <= expect_1;
    read_1   <= rd_req || (bist_en && bist_req && !bist_we);
    expect_1 <= bist_en ? model[bist_addr] : model[rd_addr];
  end

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // Each port is enabled only in a cycle with an access for it
  always @(posedge clk) begin
    if (dut.u_macro.A_MEN !== rd_req) $error("A_MEN without a read");
    if (dut.u_macro.B_MEN !== wr_req) $error("B_MEN without a write");
    if (dut.u_macro.A_BIST_MEN !== (bist_req && !(bist_we && bist_port_b))) $error("A_BIST_MEN wrong");
    if (dut.u_macro.B_BIST_MEN !== (bist_req && bist_we && bist_port_b)) $error("B_BIST_MEN wrong");
    if (dut.u_macro.A_BIST_EN !== bist_en || dut.u_macro.B_BIST_EN !== bist_en) $error("BIST_EN wrong");
    if (dut.u_macro.A_DLY !== 1'b1 || dut.u_macro.B_DLY !== 1'b1) $error("DLY not tied high");
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill through port B
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      wr_req  = 1'b1;
      wr_addr = a[7:0];
      wr_data = $urandom;
      wr_mask = 32'hFFFF_FFFF;
      @(posedge clk);
      model[a] = wr_data;
    end
    @(negedge clk);
    wr_req = 1'b0;

    // Both ports busy in one cycle on different words, with bit masks
    for (int n = 0; n < 300; n++) begin
      @(negedge clk);
      rd_req  = $urandom_range(0, 1);
      rd_addr = $urandom;
      wr_req  = $urandom_range(0, 1);
      wr_addr = $urandom;
      if (wr_addr == rd_addr) wr_addr = rd_addr + 8'd1;
      wr_data = $urandom;
      wr_mask = $urandom;
      @(posedge clk);
      if (wr_req) model[wr_addr] = (model[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
    end
    @(negedge clk);
    rd_req = 1'b0;
    wr_req = 1'b0;
    @(negedge clk);

    // BIST: background written through port B, read back through port A
    bist_en = 1'b1;
    @(negedge clk);
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      bist_req    = 1'b1;
      bist_we     = 1'b1;
      bist_port_b = 1'b1;
      bist_addr   = a[7:0];
      bist_data   = a[1];
      @(posedge clk);
      model[a] = {32{a[1]}};
    end
    for (int a = 255; a >= 0; a--) begin
      @(negedge clk);
      bist_req    = 1'b1;
      bist_we     = a[0];
      bist_port_b = 1'b0;
      bist_addr   = a[7:0];
      bist_data   = ~a[1];
      @(posedge clk);
      if (bist_we) model[a] = {32{~a[1]}};
    end
    @(negedge clk);
    bist_req = 1'b0;
    @(negedge clk);
    bist_en = 1'b0;
    @(negedge clk);

    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      rd_req  = 1'b1;
      rd_addr = a[7:0];
    end
    @(negedge clk);
    rd_req = 1'b0;
    repeat (3) @(negedge clk);

    if (reads_checked < 500) $error("only %0d reads checked", reads_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
