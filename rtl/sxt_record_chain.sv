module sxt_record_chain #(
  parameter int STAGE = 0
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        up_valid,
  input  logic [63:0] up_data,
  output logic        up_ready,

  input  logic        rec_valid,
  input  logic [63:0] rec_data,
  output logic        rec_ready,

  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  output logic        empty
);

  logic        local_valid;
  logic [63:0] local_data;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [2:0]  up_grants;

  logic        local_turn;
  logic        pick_up;
  logic        pick_local;
  logic        load_ready;
  logic        load_valid;
  logic [63:0] load_data;
  logic        local_take;

  // tile port register
  assign rec_ready = !local_valid;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      local_valid <= 1'b1;
    end else if (local_take) begin
      local_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rec_ready) begin
      local_data <= rec_data;
    end
  end

  // weighted grant, STAGE upstream grants for each local one
  assign local_turn = (up_grants == 3'(STAGE));
  assign pick_up = up_valid && !(local_valid && local_turn);
  assign pick_local = local_valid && !pick_up;

  assign load_ready = !skid_valid;
  assign load_valid = up_valid || local_valid;
  assign load_data = pick_up ? up_data : local_data;
  assign up_ready = load_ready && pick_up;
  assign local_take = load_ready && pick_local;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      up_grants <= '0;
    end else if (local_take) begin
      up_grants <= '0;
    end else if (up_ready && !local_turn) begin
      up_grants <= up_grants + 3'd1;
    end
  end

  // output skid buffer with a registered ready
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= skid_valid || load_valid;
      skid_valid <= 1'b0;
    end else if (load_ready && load_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if ((!out_valid || out_ready) && skid_valid) begin
      out_data <= skid_data;
    end else if (!out_valid || out_ready) begin
      out_data <= load_data;
    end

    if (out_valid && !out_ready && load_ready) begin
      skid_data <= load_data;
    end
  end

  // empty flag, sampled with every other stage in the same cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      empty <= 1'b0;
    end else begin
      empty <= !(local_valid || out_valid || skid_valid);
    end
  end

endmodule
