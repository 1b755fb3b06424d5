// ============================================================================
// tf_cfg_port.sv
// Register port crossing from clk_cfg to clk_main
// ============================================================================

module tf_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk_main,
  input  logic        rst_main_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,

  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  // ==========================================================================
  // Configuration side
  // ==========================================================================

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_WAIT_ACK,
    CFG_WAIT_RELEASE
  } cfg_state_t;

  cfg_state_t  cfg_state;
  logic        cfg_armed;
  logic        cfg_accept;
  logic        request_level;
  logic        ack_synced;
  logic        ack_level;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] main_rdata;

  tf_sync u_ack_sync (
    .clk   (clk_cfg),
    .rst_n (rst_cfg_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // A request is taken only if cfg_req has been low since the last one. Armed
  // from reset, so that a request held through a clk_cfg reset is served again.
  assign cfg_accept = (cfg_state == CFG_IDLE) && cfg_armed && cfg_req;

  always_ff @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      cfg_state     <= CFG_IDLE;
      cfg_armed     <= 1'b1;
      request_level <= 1'b0;
      cfg_ack       <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;

      if (!cfg_req) begin
        cfg_armed <= 1'b1;
      end else if (cfg_accept) begin
        cfg_armed <= 1'b0;
      end

      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_accept) begin
            request_level <= 1'b1;
            cfg_state     <= CFG_WAIT_ACK;
          end
        end

        CFG_WAIT_ACK: begin
          if (ack_synced) begin
            request_level <= 1'b0;
            cfg_ack       <= 1'b1;
            cfg_state     <= CFG_WAIT_RELEASE;
          end
        end

        CFG_WAIT_RELEASE: begin
          if (!ack_synced) cfg_state <= CFG_IDLE;
        end

        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  // Held from acceptance until the next one, across the whole handshake
  always_ff @(posedge clk_cfg) begin
    if (cfg_accept) begin
      held_we    <= cfg_we;
      held_addr  <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // main_rdata is stable while ack_level is high
  always_ff @(posedge clk_cfg) begin
    if (cfg_state == CFG_WAIT_ACK && ack_synced) cfg_rdata <= main_rdata;
  end

  // ==========================================================================
  // Main side
  // ==========================================================================

  typedef enum logic [1:0] {
    MAIN_IDLE,
    MAIN_BUSY,
    MAIN_ACKED
  } main_state_t;

  main_state_t main_state;
  logic        request_synced;
  logic        main_start;
  logic        withdrawn;
  logic        discard;

  tf_sync u_request_sync (
    .clk   (clk_main),
    .rst_n (rst_main_n),
    .d     (request_level),
    .q     (request_synced)
  );

  assign main_start = (main_state == MAIN_IDLE) && request_synced;
  assign discard    = withdrawn || !request_synced;

  // A request that drops before its acknowledge was abandoned by a clk_cfg
  // reset. Its access still completes, but the acknowledge is withheld,
  // because the configuration side may already be waiting on a new request.
  always_ff @(posedge clk_main or negedge rst_main_n) begin
    if (!rst_main_n) begin
      main_state <= MAIN_IDLE;
      reg_req    <= 1'b0;
      ack_level  <= 1'b0;
      withdrawn  <= 1'b0;
    end else begin
      reg_req <= main_start;

      case (main_state)
        MAIN_IDLE: begin
          withdrawn <= 1'b0;
          if (main_start) main_state <= MAIN_BUSY;
        end

        MAIN_BUSY: begin
          if (!request_synced) withdrawn <= 1'b1;
          if (reg_ack) begin
            ack_level  <= !discard;
            main_state <= discard ? MAIN_IDLE : MAIN_ACKED;
          end
        end

        MAIN_ACKED: begin
          if (!request_synced) begin
            ack_level  <= 1'b0;
            main_state <= MAIN_IDLE;
          end
        end

        default: begin
          main_state <= MAIN_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_main) begin
    if (main_start) begin
      reg_we    <= held_we;
      reg_addr  <= held_addr;
      reg_wdata <= held_wdata;
    end
  end

  always_ff @(posedge clk_main) begin
    if (main_state == MAIN_BUSY && reg_ack) main_rdata <= reg_rdata;
  end

endmodule
