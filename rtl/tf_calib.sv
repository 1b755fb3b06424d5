// ============================================================================
// tf_calib.sv
// Calibration of one hit stream
// ============================================================================

module tf_calib #(
  parameter logic [1:0] STREAM = 2'd0
) (
  input  logic        clk,
  // The checks read the reset as a plain enable.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic        hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hit_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        intake_run,
  input  logic [3:0]  window,
  input  logic        clear,

  input  logic        cal_req,
  input  logic        cal_we,
  input  logic [7:0]  cal_addr,
  input  logic [31:0] cal_wdata,
  output logic        cal_ack,
  output logic [31:0] cal_rdata,

  output logic        out_valid,
  output logic [2:0]  out_layer,
  output logic [6:0]  out_wire,
  output logic [15:0] out_time,
  output logic        out_parity,

  output logic        event_seen,
  output logic        event_stopped,
  output logic        event_conflict,
  output logic        event_masked,
  output logic        busy,

  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [31:0] sram_rdata
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Bits 31:24 are reserved or above the 16 bits that td keeps.
  logic        in_valid;
  logic [23:0] in_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_valid) in_data <= hit_data[23:0];
  end

  // ==========================================================================
  // SRAM arbitration
  // ==========================================================================

  logic        lookup;
  logic        sram_req;
  logic        sram_we;
  logic [7:0]  sram_addr;

  assign lookup    = in_valid && intake_run && !cal_req;
  assign sram_req  = cal_req || lookup;
  assign sram_we   = cal_req && cal_we;
  assign sram_addr = cal_req ? cal_addr : in_data[7:0];

  tf_sram_sp u_sram (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (sram_req),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (cal_wdata),
    .wmask     ({32{1'b1}}),
    .rdata     (sram_rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  // ==========================================================================
  // Written flags
  // ==========================================================================

  // The flags are kept in groups of 16 that load together, so that each
  // group sits behind one clock gate.
  logic [15:0][15:0] written;
  logic              flag_write;

  assign flag_write = cal_req && cal_we;

  for (genvar g = 0; g < 16; g++) begin : g_written
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written[g] <= '0;
      end else if (clear || (flag_write && cal_addr[7:4] == g)) begin
        written[g] <= clear ? 16'd0 : written[g] | (16'd1 << cal_addr[3:0]);
      end
    end
  end

  // ==========================================================================
  // Register access return
  // ==========================================================================

  logic [1:0] access_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pipe <= 2'b00;
    end else begin
      access_pipe <= {access_pipe[0], cal_req};
    end
  end

  assign cal_ack   = access_pipe[1];
  assign cal_rdata = sram_rdata;

  // ==========================================================================
  // Read in flight
  // ==========================================================================

  logic        read_valid;
  logic        read_written;
  logic [15:0] read_time;
  logic        read_layer;
  logic [6:0]  read_wire;
  logic [3:0]  read_window;

  logic        data_valid;
  logic        data_written;
  logic [15:0] data_time;
  logic        data_layer;
  logic [6:0]  data_wire;
  logic [3:0]  data_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= lookup;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      read_written <= written[in_data[7:4]][in_data[3:0]];
      read_time    <= in_data[23:8];
      read_layer   <= in_data[7];
      read_wire    <= in_data[6:0];
      read_window  <= window;
    end
    if (read_valid) begin
      data_written <= read_written;
      data_time    <= read_time;
      data_layer   <= read_layer;
      data_wire    <= read_wire;
      data_window  <= read_window;
    end
  end

  // ==========================================================================
  // Window-relative time
  // ==========================================================================

  // Only the low 16 bits of tc survive the mod 2^16, and 4096 n mod 2^16
  // needs only the low four bits of the window number, which is all that
  // the unit receives.
  logic        masked;
  logic [15:0] relative_time;
  logic        out_layer_odd;

  assign masked        = !data_written || sram_rdata[31];
  assign relative_time = data_time - sram_rdata[15:0] - {data_window, 12'd0};
  assign out_layer     = {STREAM, out_layer_odd};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= data_valid && !masked;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && !masked) begin
      out_layer_odd <= data_layer;
      out_wire      <= data_wire;
      out_time      <= relative_time;
      out_parity    <= data_window[0];
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_seen     <= 1'b0;
      event_stopped  <= 1'b0;
      event_conflict <= 1'b0;
      event_masked   <= 1'b0;
    end else begin
      event_seen     <= in_valid;
      event_stopped  <= in_valid && !intake_run;
      event_conflict <= in_valid && intake_run && cal_req;
      event_masked   <= data_valid && masked;
    end
  end

  // A hit that intake drops is only counted, so it leaves the unit idle.
  assign busy = lookup || read_valid || data_valid || out_valid || cal_req || (access_pipe != 2'b00);

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cal_req && bist_en))
        else $error("calibration access while BIST owns the SRAM");
    end
  end

endmodule
