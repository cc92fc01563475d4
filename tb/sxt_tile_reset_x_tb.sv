`timescale 1ns/1ps

module sxt_tile_reset_x_tb;

  localparam real PERIOD_NS = 0.943;

  // rst_n arrives already synchronized, so the check starts at the first
  // edge after the release
  int reset_cycles = 8;
  int settle_cycles = 0;
  int run_cycles = 400;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;

  initial begin
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  logic        bcast_valid = 1'b0;
  logic [1:0]  bcast_kind = 2'd0;
  logic        stall_req;
  logic        cfg_ack;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic [7:0]  scan_out;
  wire  [2:0]  control = {stall_req, cfg_ack, rec_valid};

  sxt_tile dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .tile_id(3'd5),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_code(5'd0),
    .stall_req(stall_req),
    .cfg_valid(1'b0),
    .cfg_all(1'b0),
    .cfg_tile(3'd0),
    .cfg_kind(3'd0),
    .cfg_addr(9'd0),
    .cfg_data(60'h0),
    .cfg_ack(cfg_ack),
    .rec_valid(rec_valid),
    .rec_ready(1'b1),
    .rec_data(rec_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // control outputs at every edge
  bit checking = 1'b0;
  int edges = 0;
  int unknown = 0;
  bit acked;

  always @(posedge clk_core) begin
    if (checking) begin
      edges++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("unknown at %0.3f ns: stall_req=%b cfg_ack=%b rec_valid=%b", $realtime, stall_req, cfg_ack,
                   rec_valid);
        end
      end
    end
  end

  task automatic pulse();
    #0.2;
    rst_n = 1'b0;
    repeat (reset_cycles) @(posedge clk_core);
    #0.2;
    rst_n = 1'b1;
  endtask

  // reset at power-up, then again after a run
  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("run_cycles=%d", run_cycles));

    repeat (2) @(posedge clk_core);
    pulse();
    repeat (settle_cycles) @(posedge clk_core);
    checking = 1'b1;
    repeat (run_cycles) @(posedge clk_core);

    pulse();
    repeat (run_cycles) @(posedge clk_core);

    // a tile held in reset would also show known outputs, so one drain
    // marker must come back as a cfg_ack
    #0.2;
    bcast_valid = 1'b1;
    bcast_kind = 2'd1;
    @(posedge clk_core);
    #0.2;
    bcast_valid = 1'b0;
    bcast_kind = 2'd0;
    acked = 1'b0;
    repeat (16) begin
      @(posedge clk_core);
      if (cfg_ack === 1'b1) acked = 1'b1;
    end
    if (!acked) $display("no cfg_ack within 16 cycles of a drain marker");

    $display("checked stall_req, cfg_ack and rec_valid at %0d clock edges, %0d unknown", edges, unknown);
    if (unknown == 0 && acked) $display("RESET_X PASS");
    else $display("RESET_X FAIL");
    $finish;
  end

endmodule
