// ============================================================================
// tf_sram_sp_tb.sv
// Unit bench of the single-port SRAM wrapper
// ============================================================================

`timescale 1ns/1ps

module tf_sram_sp_tb;

  logic        clk       = 1'b0;
  logic        rst_n     = 1'b0;
  logic        req       = 1'b0;
  logic        we        = 1'b0;
  logic [7:0]  addr      = 8'd0;
  logic [31:0] wdata     = 32'd0;
  logic [31:0] wmask     = 32'd0;
  logic [31:0] rdata;
  logic        bist_en   = 1'b0;
  logic        bist_req  = 1'b0;
  logic        bist_we   = 1'b0;
  logic [7:0]  bist_addr = 8'd0;
  logic        bist_data = 1'b0;

  tf_sram_sp dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .req       (req),
    .we        (we),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_req  (bist_req),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  always #3.125 clk = ~clk;

  initial begin
    #50000;
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Access tasks, one cycle each, driven after the falling edge
  // ==========================================================================

  logic [31:0] model [256];

  task automatic idle_cycle();
    @(negedge clk);
    req      = 1'b0;
    bist_req = 1'b0;
  endtask

  task automatic write_word(input logic [7:0] a, input logic [31:0] d, input logic [31:0] m);
    @(negedge clk);
    req   = 1'b1;
    we    = 1'b1;
    addr  = a;
    wdata = d;
    wmask = m;
    model[a] = (model[a] & ~m) | (d & m);
  endtask

  task automatic read_word(input logic [7:0] a);
    @(negedge clk);
    req   = 1'b1;
    we    = 1'b0;
    addr  = a;
    wdata = $urandom;
  endtask

  // Read issued in cycle c must show in rdata from c+2 and hold until the next
  task automatic check_read(input logic [7:0] a);
    logic [31:0] previous;
    read_word(a);
    previous = rdata;
    idle_cycle();
    if (rdata !== previous) $error("rdata moved one cycle after the read");
    @(negedge clk);
    if (rdata !== model[a]) $error("read %02h gave %08h, expected %08h", a, rdata, model[a]);
    req = 1'b0;
    repeat (3) @(negedge clk);
    if (rdata !== model[a]) $error("rdata did not hold");
  endtask

  // ==========================================================================
  // Macro pins
  // ==========================================================================

  // The macro is enabled only in a cycle with a request
  always @(posedge clk) begin
    if (dut.u_macro.A_MEN !== req) $error("A_MEN without a request");
    if (dut.u_macro.A_BIST_MEN !== bist_req) $error("A_BIST_MEN without a request");
    if (dut.u_macro.A_WEN !== (req && we)) $error("A_WEN wrong");
    if (dut.u_macro.A_REN !== (req && !we)) $error("A_REN wrong");
    if (dut.u_macro.A_DLY !== 1'b1) $error("A_DLY not tied high");
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Functional writes, full and masked
    for (int a = 0; a < 256; a++) write_word(a[7:0], $urandom, 32'hFFFF_FFFF);
    for (int a = 0; a < 256; a += 3) write_word(a[7:0], $urandom, $urandom);
    idle_cycle();

    for (int n = 0; n < 40; n++) check_read($urandom_range(0, 255));

    // Back-to-back reads keep their order
    read_word(8'd10);
    read_word(8'd20);
    read_word(8'd30);
    if (rdata !== model[10]) $error("pipelined read 10");
    idle_cycle();
    if (rdata !== model[20]) $error("pipelined read 20");
    idle_cycle();
    if (rdata !== model[30]) $error("pipelined read 30");

    // A write between reads leaves rdata alone
    write_word(8'd40, 32'h1234_5678, 32'hFFFF_FFFF);
    idle_cycle();
    idle_cycle();
    if (rdata !== model[30]) $error("rdata changed after a write");

    // BIST takes the macro with quiet cycles on both sides
    idle_cycle();
    bist_en = 1'b1;
    idle_cycle();
    for (int a = 0; a < 256; a++) begin
      @(negedge clk);
      bist_req  = 1'b1;
      bist_we   = 1'b1;
      bist_addr = a[7:0];
      bist_data = a[0];
      model[a] = {32{a[0]}};
    end
    for (int a = 0; a < 8; a++) begin
      @(negedge clk);
      bist_req  = 1'b1;
      bist_we   = 1'b0;
      bist_addr = a[7:0];
      @(negedge clk);
      bist_req = 1'b0;
      @(negedge clk);
      if (rdata !== {32{a[0]}}) $error("BIST read %0d gave %08h", a, rdata);
    end
    idle_cycle();
    bist_en = 1'b0;
    idle_cycle();

    for (int n = 0; n < 10; n++) check_read($urandom_range(0, 255));

    $display("BENCH PASS");
    $finish;
  end

endmodule
