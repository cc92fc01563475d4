module sxt_tile_records
  import sxt_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  port_rst_n,
  input  logic [2:0]                            tile_id,

  input  logic [UNITS-1:0]                      unit_valid,
  output logic [UNITS-1:0]                      unit_ready,
  input  logic [UNITS-1:0][QPOS_BITS-1:0]       unit_qstart,
  input  logic [UNITS-1:0][QLEN_BITS-1:0]       unit_length,
  input  logic [UNITS-1:0][THRESHOLD_BITS-1:0]  unit_score,
  input  logic [UNITS-1:0][WORD_BITS-1:0]       unit_word,
  input  logic [UNITS-1:0][SLOT_BITS-1:0]       unit_slot,

  output logic                                  rec_valid,
  input  logic                                  rec_ready,
  output logic [63:0]                           rec_data,

  output logic                                  idle
);

  localparam int UNIT_BITS = $clog2(UNITS);

  logic [UNIT_BITS-1:0]      pointer;
  logic [UNITS-1:0]          grant;
  logic [UNIT_BITS-1:0]      granted;
  logic                      load;
  logic                      take;
  logic                      move;

  logic                      held_valid;
  logic [QPOS_BITS-1:0]      held_qstart;
  logic [QLEN_BITS-1:0]      held_length;
  logic [THRESHOLD_BITS-1:0] held_score;
  logic [WORD_BITS-1:0]      held_word;
  logic [SLOT_BITS-1:0]      held_slot;
  logic [DBPOS_BITS-1:0]     held_position;

  // round robin over the units, starting after the last grant
  always_comb begin
    grant = '0;
    granted = pointer;
    for (int k = UNITS - 1; k >= 0; k--) begin
      if (unit_valid[UNIT_BITS'(pointer + UNIT_BITS'(k))]) begin
        grant = '0;
        grant[UNIT_BITS'(pointer + UNIT_BITS'(k))] = 1'b1;
        granted = UNIT_BITS'(pointer + UNIT_BITS'(k));
      end
    end
  end

  // The port register takes a record only when empty, so rec_ready reaches no
  // more than the valid flop. A record every second cycle is ample here.
  assign move = held_valid && !rec_valid;
  assign load = !held_valid || move;
  assign take = load && unit_valid != '0;
  assign unit_ready = load ? grant : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      held_valid <= 1'b0;
    end else begin
      if (load) begin
        held_valid <= unit_valid != '0;
      end
      if (take) begin
        pointer <= granted + 1'b1;
      end
    end
  end

  // record port register, reset by the pin
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      rec_valid <= 1'b0;
    end else if (move) begin
      rec_valid <= 1'b1;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  // held record
  always_ff @(posedge clk) begin
    if (take) begin
      held_qstart <= unit_qstart[granted];
      held_length <= unit_length[granted];
      held_score <= unit_score[granted];
      held_word <= unit_word[granted];
      held_slot <= unit_slot[granted];
    end
  end

  // word * 12 + slot, modulo 2^30
  assign held_position = (DBPOS_BITS'(held_word) << 3) + (DBPOS_BITS'(held_word) << 2)
    + DBPOS_BITS'(held_slot);

  // the record kind is constant, so it is driven without a register, which
  // would hold an unknown value until the first record
  assign rec_data[63:62] = RECORD_SEGMENT;

  always_ff @(posedge clk) begin
    if (move) begin
      rec_data[61:0] <= {tile_id, held_qstart, held_length, held_score, held_position};
    end
  end

  assign idle = !held_valid && !rec_valid;

endmodule
