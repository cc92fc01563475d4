module sxt_ingress_port (
  input  logic        clk_fabric,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        word_valid,
  output logic [63:0] word_data,
  input  logic [3:0]  fifo_level
);

  logic [3:0] committed;

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk_fabric) begin
    if (in_ready) begin
      word_data <= in_data;
    end
  end

  // in_ready is set a cycle ahead and the port register holds one more word,
  // hence the count assumes a transfer whenever in_ready is high
  assign committed = fifo_level + {3'b000, word_valid} + {3'b000, in_ready};

  always_ff @(posedge clk_fabric) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= port_open && (committed <= 4'd7);
    end
  end

endmodule
