// sxt_tile with a record flag that has no reset, which must fail the
// four-state reset check
module sxt_tile (
  input         clk_core,
  input         rst_n,
  input  [2:0]  tile_id,
  input         bcast_valid,
  input  [1:0]  bcast_kind,
  input  [4:0]  bcast_code,
  output reg    stall_req,
  input         cfg_valid,
  input         cfg_all,
  input  [2:0]  cfg_tile,
  input  [2:0]  cfg_kind,
  input  [8:0]  cfg_addr,
  input  [59:0] cfg_data,
  output reg    cfg_ack,
  output reg    rec_valid,
  input         rec_ready,
  output [63:0] rec_data,
  input         scan_en,
  input         test_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  always @(posedge clk_core) begin
    if (!rst_n) begin
      stall_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      stall_req <= 1'b0;
      cfg_ack <= bcast_valid && bcast_kind == 2'd1;
    end
  end

  always @(posedge clk_core) begin
    rec_valid <= rec_valid || (cfg_valid && cfg_kind == 3'd7);
  end

  assign rec_data = 64'h0;
  assign scan_out = 8'h00;

endmodule
