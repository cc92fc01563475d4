// The tile has 3 SLVT cells of 10, above the 28% limit. Its taps and filler
// are not counted, or the share would be 3 of 13.
module sxt_tile (clk_core, a, b, y, z);
  input clk_core;
  input a;
  input b;
  output y;
  output z;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire one;
  wire [63:0] read_data;

  TIEHIx1_ASAP7_75t_L tie (.H(one));
  INVx1_ASAP7_75t_SL u1 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u2 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  AND2x2_ASAP7_75t_L u5 (.A(n4), .B(one), .Y(n5));
  INVx1_ASAP7_75t_R u6 (.A(n5), .Y(y));
  DFFHQNx1_ASAP7_75t_L r1 (.CLK(clk_core), .D(n5), .QN(z));
  BUFx2_ASAP7_75t_R u7 (.A(read_data[0]), .Y());
  INVx1_ASAP7_75t_L u8 (.A(read_data[1]), .Y());
  fakeram_256x64 ram (.clk(clk_core), .ce_in(one), .we_in(1'b0), .addr_in(8'h00), .wd_in(64'h0), .rd_out(read_data));
  TAPCELL_ASAP7_75t_L tap1 ();
  TAPCELL_ASAP7_75t_L tap2 ();
  FILLER_ASAP7_75t_L fill1 ();
endmodule

// the top's own cells hold no SLVT
module sxt_top (clk_core, a, y);
  input clk_core;
  input a;
  output [7:0] y;
  wire [7:0] z;
  wire b;

  INVx1_ASAP7_75t_L u1 (.A(a), .Y(b));
  sxt_tile tile0 (.clk_core(clk_core), .a(a), .b(b), .y(y[0]), .z(z[0]));
  sxt_tile tile1 (.clk_core(clk_core), .a(a), .b(b), .y(y[1]), .z(z[1]));
  sxt_tile tile2 (.clk_core(clk_core), .a(a), .b(b), .y(y[2]), .z(z[2]));
  sxt_tile tile3 (.clk_core(clk_core), .a(a), .b(b), .y(y[3]), .z(z[3]));
  sxt_tile tile4 (.clk_core(clk_core), .a(a), .b(b), .y(y[4]), .z(z[4]));
  sxt_tile tile5 (.clk_core(clk_core), .a(a), .b(b), .y(y[5]), .z(z[5]));
  sxt_tile tile6 (.clk_core(clk_core), .a(a), .b(b), .y(y[6]), .z(z[6]));
  sxt_tile tile7 (.clk_core(clk_core), .a(a), .b(b), .y(y[7]), .z(z[7]));
  TAPCELL_ASAP7_75t_L tap1 ();
endmodule
