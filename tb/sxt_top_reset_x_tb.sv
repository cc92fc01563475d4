`timescale 1ns/1ps

module sxt_top_reset_x_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real FABRIC_PERIOD_NS = 1.25;

  // interface chapter: each reset low for at least 8 cycles of the slower
  // clock, in_ready high within 20 fabric cycles of the later release
  int reset_cycles = 8;
  int settle_cycles = 20;
  int run_cycles = 400;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;

  initial begin
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(FABRIC_PERIOD_NS / 2.0) clk_fabric = ~clk_fabric;
  end

  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic [8:0]  scan_out;
  wire  [1:0]  control = {in_ready, out_valid};

  sxt_top dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .in_data(64'h0),
    .out_valid(out_valid),
    .out_ready(1'b1),
    .out_data(out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  // control outputs at every edge of either clock
  bit checking = 1'b0;
  int edges = 0;
  int unknown = 0;

  task automatic sample(input string clock);
    if (!checking) return;
    edges++;
    if ($isunknown(control)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("unknown at %0.3f ns (%s edge): in_ready=%b out_valid=%b", $realtime, clock, in_ready, out_valid);
      end
    end
  endtask

  always @(posedge clk_core) sample("clk_core");
  always @(posedge clk_fabric) sample("clk_fabric");

  // both resets at power-up, then each alone
  task automatic pulse(input bit core, input bit fabric);
    #0.31;
    if (core) rst_core_n = 1'b0;
    if (fabric) rst_fabric_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_fabric);
    #0.43;
    rst_core_n = 1'b1;
    rst_fabric_n = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    repeat (2) @(posedge clk_fabric);
    pulse(1'b1, 1'b1);
    repeat (settle_cycles) @(posedge clk_fabric);
    checking = 1'b1;
    repeat (run_cycles) @(posedge clk_core);

    pulse(1'b1, 1'b0);
    repeat (run_cycles) @(posedge clk_core);

    pulse(1'b0, 1'b1);
    repeat (run_cycles) @(posedge clk_core);

    // a block that never leaves reset would also show known outputs
    if (in_ready !== 1'b1) $display("in_ready is %b at the end, expected 1 with an empty ingress FIFO", in_ready);
    $display("checked in_ready and out_valid at %0d clock edges, %0d unknown", edges, unknown);
    if (unknown == 0 && in_ready === 1'b1) $display("RESET_X PASS");
    else $display("RESET_X FAIL");
    $finish;
  end

endmodule
