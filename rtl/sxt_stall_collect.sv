module sxt_stall_collect
  import sxt_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic [TILES-1:0] tile_stall,
  output logic             stall
);

  logic [TILES-1:0] spine_stall;
  logic             relay_stall;

  // one spine register per tile at mid-strip, the relay halfway to the west
  // end, then the collector
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spine_stall <= '0;
      relay_stall <= 1'b0;
      stall <= 1'b0;
    end else begin
      spine_stall <= tile_stall;
      relay_stall <= |spine_stall;
      stall <= relay_stall;
    end
  end

endmodule
