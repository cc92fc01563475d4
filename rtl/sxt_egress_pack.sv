module sxt_egress_pack
  import sxt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        chain_valid,
  input  logic [63:0] chain_data,
  output logic        chain_ready,

  input  logic        pass_end_req,

  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  input  logic        fifo_full,

  output logic        empty
);

  logic        word_valid;
  logic        pass_end_pending;
  logic [29:0] records;
  logic        can_load;
  logic        load_pass_end;
  logic        load_record;

  assign fifo_valid = word_valid && !fifo_full;
  assign can_load = !word_valid || !fifo_full;

  // a pending pass end word goes ahead of any record behind it
  assign load_pass_end = can_load && pass_end_pending;
  assign load_record = can_load && !pass_end_pending && chain_valid;
  assign chain_ready = can_load && !pass_end_pending;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      pass_end_pending <= 1'b0;
      records <= '0;
    end else begin
      word_valid <= load_pass_end || load_record || (word_valid && fifo_full);

      if (pass_end_req) begin
        pass_end_pending <= 1'b1;
      end else if (load_pass_end) begin
        pass_end_pending <= 1'b0;
      end

      if (load_pass_end) begin
        records <= '0;
      end else if (load_record) begin
        records <= records + 30'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load_pass_end) begin
      fifo_data <= {RECORD_PASS_END, 32'd0, records};
    end else if (load_record) begin
      fifo_data <= chain_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      empty <= 1'b0;
    end else begin
      empty <= !(word_valid || pass_end_pending);
    end
  end

endmodule
