// ============================================================================
// tf_pipeline_tb.sv
// Unit bench of the link register stages
// ============================================================================

`timescale 1ns/1ps

module tf_pipeline_tb;

  localparam int STAGES = 4;
  localparam int WIDTH  = 12;

  logic             clk      = 1'b0;
  logic             rst_n    = 1'b0;
  logic [2:0]       in_flags = 3'b000;
  logic [WIDTH-1:0] in_data  = '0;
  logic [2:0]       out_flags;
  logic [WIDTH-1:0] out_data;

  logic             one_valid;
  logic [WIDTH-1:0] one_data;

  tf_pipeline #(
    .STAGES     (STAGES),
    .FLAGS      (3),
    .FLAG_RESET (3'b100),
    .WIDTH      (WIDTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flags  (in_flags),
    .in_data   (in_data),
    .out_flags (out_flags),
    .out_data  (out_data)
  );

  tf_pipeline #(
    .STAGES (1),
    .WIDTH  (WIDTH)
  ) dut_single (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_flags  (in_flags[0]),
    .in_data   (in_data),
    .out_flags (one_valid),
    .out_data  (one_data)
  );

  always #5 clk = ~clk;

  initial begin
    #100000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  // Inputs seen at each edge, and the data last carried by a valid
  logic [2:0]       sent_flags [$];
  logic [WIDTH-1:0] sent_data  [$];
  logic [WIDTH-1:0] last_valid_data;
  bit               seen_valid;
  int               errors;
  int               transfers;

  always @(posedge clk) begin
    if (rst_n) begin
      sent_flags.push_back(in_flags);
      sent_data.push_back(in_data);
    end
  end

  // Sampled in mid-cycle, after the edge that moved the chain
  always @(negedge clk) begin
    if (rst_n && sent_flags.size() >= STAGES) begin
      logic [2:0]       flags;
      logic [WIDTH-1:0] data;
      flags = sent_flags[sent_flags.size() - STAGES];
      data  = sent_data[sent_data.size() - STAGES];
      if (flags[0]) begin
        last_valid_data = data;
        seen_valid      = 1'b1;
      end
      if (out_flags !== flags) begin
        $error("flags %b, expected %b", out_flags, flags);
        errors++;
      end
      if (seen_valid && out_data !== last_valid_data) begin
        $error("data %h, expected %h", out_data, last_valid_data);
        errors++;
      end
      if (flags[0]) transfers++;
    end
    if (rst_n && sent_flags.size() >= 1 && sent_flags[$][0]) begin
      if (one_valid !== 1'b1 || one_data !== sent_data[$]) begin
        $error("single stage: valid %b data %h, expected 1 and %h", one_valid, one_data, sent_data[$]);
        errors++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    errors     = 0;
    transfers  = 0;
    seen_valid = 1'b0;

    // Reset values of the flags, with the inputs moving
    repeat (3) begin
      @(negedge clk);
      in_flags = 3'($urandom);
      in_data  = WIDTH'($urandom);
      if (out_flags !== 3'b100 || one_valid !== 1'b0) begin
        $error("flags %b and %b during reset", out_flags, one_valid);
        errors++;
      end
    end

    // Release, then the reset values leave after STAGES edges
    @(negedge clk);
    in_flags = 3'b000;
    rst_n    = 1'b1;
    repeat (STAGES - 1) begin
      @(negedge clk);
      if (out_flags !== 3'b100) begin
        $error("reset value %b gone early", out_flags);
        errors++;
      end
    end

    // Random traffic: data must hold between valid beats
    repeat (2000) begin
      @(negedge clk);
      in_flags[0] = $urandom_range(0, 3) == 0;
      in_flags[1] = $urandom_range(0, 7) == 0;
      in_flags[2] = $urandom_range(0, 1) == 0;
      in_data     = WIDTH'($urandom);
    end
    @(negedge clk);
    in_flags = 3'b000;
    repeat (STAGES + 2) @(negedge clk);

    // Asynchronous reset in mid-cycle
    in_flags = 3'b011;
    repeat (STAGES) @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (out_flags !== 3'b100 || one_valid !== 1'b0) begin
      $error("flags %b and %b not reset at once", out_flags, one_valid);
      errors++;
    end

    if (transfers < 300) begin
      $error("only %0d transfers checked", transfers);
      errors++;
    end
    if (errors == 0) begin
      $display("checks: %0d transfers", transfers);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
