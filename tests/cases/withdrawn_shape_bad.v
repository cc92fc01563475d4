// deliberate bad input for scripts/check_withdrawn_shape.sh: it instantiates the withdrawn fakeram_256x128
module withdrawn_shape_bad (
  input clk,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output [127:0] rd_out
);

  fakeram_256x128 u_ram (
    .clk(clk),
    .ce_in(1'b1),
    .we_in(1'b0),
    .addr_in(addr_in),
    .wd_in(wd_in),
    .rd_out(rd_out)
  );

endmodule
