module sxt_merge_node #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             a_valid,
  input  logic [WIDTH-1:0] a_data,
  output logic             a_ready,
  input  logic             b_valid,
  input  logic [WIDTH-1:0] b_data,
  output logic             b_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic accept;
  logic prefer_b;
  logic grant_a;
  logic grant_b;

  // round robin between the two inputs
  assign accept = !out_valid || out_ready;
  assign grant_a = accept && a_valid && (!b_valid || !prefer_b);
  assign grant_b = accept && b_valid && (!a_valid || prefer_b);
  assign a_ready = grant_a;
  assign b_ready = grant_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      prefer_b <= 1'b0;
    end else begin
      if (accept) begin
        out_valid <= grant_a || grant_b;
      end
      if (grant_a || grant_b) begin
        prefer_b <= grant_a;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_a || grant_b) begin
      out_data <= grant_b ? b_data : a_data;
    end
  end

endmodule
