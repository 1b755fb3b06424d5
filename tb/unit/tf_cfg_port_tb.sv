// ============================================================================
// tf_cfg_port_tb.sv
// Unit bench of the register port across two clocks
// ============================================================================

`timescale 1ns/1ps

module tf_cfg_port_tb;

  logic        clk_cfg    = 1'b0;
  logic        clk_main   = 1'b0;
  logic        rst_cfg_n  = 1'b0;
  logic        rst_main_n = 1'b0;
  logic        rst_cfg_sync_n;
  logic        rst_main_sync_n;

  logic        cfg_req    = 1'b0;
  logic        cfg_we     = 1'b0;
  logic [11:0] cfg_addr   = 12'd0;
  logic [31:0] cfg_wdata  = 32'd0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;

  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Unrelated periods, so that the phase between the clocks keeps moving
  always #12.5  clk_cfg  = ~clk_cfg;
  always #3.085 clk_main = ~clk_main;

  tf_reset_sync u_cfg_reset (
    .clk       (clk_cfg),
    .rst_n_in  (rst_cfg_n),
    .test_mode (1'b0),
    .rst_n_out (rst_cfg_sync_n)
  );

  tf_reset_sync u_main_reset (
    .clk       (clk_main),
    .rst_n_in  (rst_main_n),
    .test_mode (1'b0),
    .rst_n_out (rst_main_sync_n)
  );

  tf_cfg_port dut (
    .clk_cfg    (clk_cfg),
    .rst_cfg_n  (rst_cfg_sync_n),
    .clk_main   (clk_main),
    .rst_main_n (rst_main_sync_n),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_ack    (cfg_ack),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  initial begin
    #3000000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Register file model on clk_main
  // ==========================================================================

  logic [31:0] registers [4096];
  int          accesses    = 0;
  logic        pending     = 1'b0;
  int          latency     = 0;
  logic        slow_access = 1'b0;
  logic        pending_we;
  logic [11:0] pending_addr;
  logic [31:0] pending_wdata;

  always @(posedge clk_main or negedge rst_main_sync_n) begin
    if (!rst_main_sync_n) begin
      pending <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= 1'b0;
      if (reg_req) begin
        if (pending) $error("reg_req while an access is open");
        pending       <= 1'b1;
        latency       <= slow_access ? 60 : $urandom_range(0, 5);
        pending_we    <= reg_we;
        pending_addr  <= reg_addr;
        pending_wdata <= reg_wdata;
      end else if (pending) begin
        if ({reg_we, reg_addr, reg_wdata} !== {pending_we, pending_addr, pending_wdata}) begin
          $error("request bus moved before reg_ack");
        end
        if (latency == 0) begin
          if (pending_we) registers[pending_addr] = pending_wdata;
          reg_rdata <= pending_we ? 32'd0 : registers[pending_addr];
          reg_ack   <= 1'b1;
          pending   <= 1'b0;
          accesses  <= accesses + 1;
        end else begin
          latency <= latency - 1;
        end
      end
    end
  end

  // ==========================================================================
  // Protocol monitors
  // ==========================================================================

  logic reg_req_last = 1'b0;
  logic cfg_ack_last = 1'b0;
  time  main_reset_time = 0;

  always @(posedge clk_main) begin
    reg_req_last <= reg_req;
    if (reg_req && reg_req_last) $error("reg_req longer than one cycle");
  end

  always @(negedge rst_main_n) main_reset_time = $time;

  // A main reset reaches the cfg side through the synchronizer, so allow it three cycles
  always @(posedge clk_cfg) begin
    cfg_ack_last <= cfg_ack;
    if (cfg_ack && cfg_ack_last) $error("cfg_ack longer than one cycle");
    if (cfg_ack && !rst_cfg_sync_n) $error("cfg_ack during clk_cfg reset");
    if (cfg_ack && !rst_main_n && $time - main_reset_time > 75) $error("cfg_ack during clk_main reset");
  end

  // ==========================================================================
  // Host on clk_cfg
  // ==========================================================================

  logic [31:0] expected [4096];
  int          acks        = 0;
  int          retries     = 0;
  int          cfg_resets  = 0;
  int          main_resets = 0;
  logic        cfg_reset_hit = 1'b0;

  always @(negedge rst_cfg_n) begin
    cfg_reset_hit = 1'b1;
    cfg_resets++;
  end

  always @(negedge rst_main_n) main_resets++;

  // One access, repeated after a clk_cfg reset, with cfg_req held high for
  // hold_cycles extra cycles after the acknowledge
  task automatic access(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                        input int hold_cycles);
    logic served;
    served = 1'b0;
    while (!served) begin
      while (!rst_cfg_n || !rst_cfg_sync_n) @(negedge clk_cfg);
      @(negedge clk_cfg);
      cfg_reset_hit = 1'b0;
      cfg_req   = 1'b1;
      cfg_we    = we;
      cfg_addr  = addr;
      cfg_wdata = wdata;
      while (!served && !cfg_reset_hit) begin
        @(posedge clk_cfg);
        #1;
        if (cfg_ack) begin
          served = 1'b1;
          acks++;
          if (!we && cfg_rdata !== expected[addr]) begin
            $error("read %03h gave %08h, expected %08h", addr, cfg_rdata, expected[addr]);
          end
          if (we) expected[addr] = wdata;
        end
      end
      if (!served) begin
        retries++;
        if ($urandom_range(0, 1) == 1) begin
          @(negedge clk_cfg);
          cfg_req = 1'b0;
        end
      end
    end
    repeat (hold_cycles) @(negedge clk_cfg);
    @(negedge clk_cfg);
    cfg_req   = 1'b0;
    cfg_wdata = $urandom;
    @(negedge clk_cfg);
  endtask

  task automatic random_access(input int hold_cycles);
    logic [11:0] addr;
    addr = $urandom_range(0, 63);
    access($urandom_range(0, 1), addr, $urandom, hold_cycles);
  endtask

  // ==========================================================================
  // Reset pulses at the minimum length and above
  // ==========================================================================

  logic reset_storm = 1'b0;

  initial begin
    forever begin
      #($urandom_range(300, 3000));
      if (reset_storm) begin
        if ($urandom_range(0, 1) == 1) begin
          rst_cfg_n = 1'b0;
          #($urandom_range(100, 250));
          rst_cfg_n = 1'b1;
        end else begin
          rst_main_n = 1'b0;
          #($urandom_range(100, 250));
          rst_main_n = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int accesses_before;
  int acks_before;

  initial begin
    for (int a = 0; a < 4096; a++) begin
      registers[a] = $urandom;
      expected[a]  = registers[a];
    end
    #120;
    rst_cfg_n  = 1'b1;
    rst_main_n = 1'b1;
    repeat (4) @(negedge clk_cfg);

    // Plain traffic: every access reaches the register file exactly once
    for (int n = 0; n < 200; n++) random_access(n % 7 == 3 ? 3 : 0);
    if (accesses != acks) $error("%0d register accesses for %0d acknowledges", accesses, acks);
    $display("plain: %0d accesses, %0d acknowledges", accesses, acks);

    // A request made while clk_main is in reset is served after the release
    rst_main_n = 1'b0;
    fork
      access(1'b1, 12'h123, 32'hCAFE_F00D, 0);
      begin
        #400;
        if (acks != 200) $error("served during clk_main reset");
        rst_main_n = 1'b1;
      end
    join
    access(1'b0, 12'h123, 32'h0, 0);

    // A clk_cfg reset after the main side took the request
    fork
      access(1'b1, 12'h045, 32'h0BAD_BEEF, 0);
      begin
        @(posedge reg_req);
        #3;
        rst_cfg_n = 1'b0;
        #150;
        rst_cfg_n = 1'b1;
      end
    join
    access(1'b0, 12'h045, 32'h0, 0);
    if (retries == 0) $error("the clk_cfg reset caused no retry");

    // An access abandoned by a clk_cfg reset while the register file is slow.
    // The host moves on to another access, which must not take the old
    // acknowledge.
    slow_access = 1'b1;
    @(negedge clk_cfg);
    cfg_req   = 1'b1;
    cfg_we    = 1'b1;
    cfg_addr  = 12'h077;
    cfg_wdata = 32'h7777_0000;
    @(posedge reg_req);
    expected[12'h077] = 32'h7777_0000;
    #30;
    slow_access = 1'b0;
    rst_cfg_n = 1'b0;
    #20;
    cfg_req = 1'b0;
    #100;
    rst_cfg_n = 1'b1;
    access(1'b0, 12'h078, 32'h0, 0);
    access(1'b0, 12'h077, 32'h0, 0);

    // Random traffic under resets of both domains
    accesses_before = accesses;
    acks_before     = acks;
    reset_storm     = 1'b1;
    for (int n = 0; n < 400; n++) random_access(n % 11 == 5 ? 2 : 0);
    reset_storm = 1'b0;
    #400;
    $display("under resets: %0d accesses, %0d acknowledges, %0d retries, %0d clk_cfg and %0d clk_main resets",
             accesses - accesses_before, acks - acks_before, retries, cfg_resets, main_resets);
    if (cfg_resets < 5 || main_resets < 5) $error("too few resets in the random phase");
    if (accesses - accesses_before < acks - acks_before) $error("acknowledge without an access");

    // Back to plain traffic
    for (int a = 0; a < 64; a++) access(1'b0, a[11:0], 32'h0, 0);

    $display("BENCH PASS");
    $finish;
  end

endmodule
