module sxt_stall_collect
  import sxt_pkg::*;
(
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             rst_west_n,
  input  logic [TILES-1:0] tile_stall,
  output logic             stall
);

  logic [TILES-1:0] spine_stall;
  logic             relay_stall;

  // one spine register per tile at mid-strip, the relay halfway to the west
  // end, then the collector
  // The relay and the collector take the west end's reset, which changes in
  // the same cycle as mid-strip's, since mid-strip's reset reached the
  // collector 660 um away in one cycle and missed setup by 459 ps (run r27).
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      spine_stall <= '0;
    end else begin
      spine_stall <= tile_stall;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_west_n) begin
      relay_stall <= 1'b0;
      stall <= 1'b0;
    end else begin
      relay_stall <= |spine_stall;
      stall <= relay_stall;
    end
  end

endmodule
