// ============================================================================
// tf_pipeline.sv
// Register stages for a long link between units
// ============================================================================

module tf_pipeline #(
  parameter int               STAGES     = 1,
  parameter int               FLAGS      = 1,
  parameter logic [FLAGS-1:0] FLAG_RESET = '0,
  parameter int               WIDTH      = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [FLAGS-1:0] in_flags,
  input  logic [WIDTH-1:0] in_data,
  output logic [FLAGS-1:0] out_flags,
  output logic [WIDTH-1:0] out_data
);

  // Flag 0 is the transfer valid and loads the data word. Any further
  // flags are control levels that travel beside it.
  logic [STAGES-1:0][FLAGS-1:0] flags;
  logic [STAGES-1:0][WIDTH-1:0] data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < STAGES; i++) flags[i] <= FLAG_RESET;
    end else begin
      flags[0] <= in_flags;
      for (int i = 1; i < STAGES; i++) flags[i] <= flags[i-1];
    end
  end

  always_ff @(posedge clk) begin
    if (in_flags[0]) data[0] <= in_data;
    for (int i = 1; i < STAGES; i++) begin
      if (flags[i-1][0]) data[i] <= data[i-1];
    end
  end

  assign out_flags = flags[STAGES-1];
  assign out_data  = data[STAGES-1];

endmodule
