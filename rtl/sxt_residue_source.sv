module sxt_residue_source
  import sxt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        entry_valid,
  input  logic [1:0]  entry_kind,
  input  logic [59:0] entry_data,
  output logic        entry_ready,

  input  logic        stall,
  output logic        flush_done,
  output logic        flush_marker,

  output logic        bcast_valid,
  output logic [1:0]  bcast_kind,
  output logic [4:0]  bcast_code
);

  localparam int COUNT_BITS = $clog2(ELEMENTS);
  localparam logic [COUNT_BITS-1:0] LAST_DELIMITER = COUNT_BITS'(ELEMENTS - 1);

  logic        next_valid;
  logic [1:0]  next_kind;
  logic [59:0] next_codes;
  logic [11:0] next_mask;

  logic        cur_valid;
  logic [1:0]  cur_kind;
  logic [59:0] cur_codes;
  logic [11:0] cur_mask;

  logic [COUNT_BITS-1:0] delimiters;
  logic        residue_since_flush;

  logic [11:0] entry_mask;
  logic        entry_take;
  logic        entry_store;
  logic [11:0] lowest_slot;
  logic [4:0]  slot_code;
  logic        last_slot;
  logic        launch;
  logic [1:0]  launch_kind;
  logic [4:0]  launch_code;
  logic        finish;
  logic        advance;
  logic        flush_skip;
  logic        marker_launch;

  // padding slots take no position and are dropped here
  always_comb begin
    for (int j = 0; j < RESIDUES_PER_WORD; j++) begin
      entry_mask[j] = (entry_data[5 * j +: 5] != CODE_PAD);
    end
  end

  // lowest remaining slot of the current word
  assign lowest_slot = cur_mask & (~cur_mask + 12'd1);
  assign last_slot = ((cur_mask & ~lowest_slot) == 12'd0);

  always_comb begin
    slot_code = '0;
    for (int j = 0; j < RESIDUES_PER_WORD; j++) begin
      slot_code = slot_code | (cur_codes[5 * j +: 5] & {5{lowest_slot[j]}});
    end
  end

  // symbol selection
  assign flush_skip = cur_valid && (cur_kind == BCAST_MARKER) && !residue_since_flush;

  always_comb begin
    launch = 1'b0;
    launch_kind = BCAST_RESIDUE;
    launch_code = slot_code;
    finish = 1'b0;
    marker_launch = 1'b0;
    if (cur_valid && cur_kind == BCAST_RESIDUE) begin
      launch = !stall;
      finish = !stall && last_slot;
    end else if (flush_skip) begin
      finish = 1'b1;
    end else if (cur_valid && cur_kind == BCAST_MARKER) begin
      launch = !stall;
      launch_code = CODE_DELIMITER;
      if (delimiters == LAST_DELIMITER) begin
        launch_kind = BCAST_MARKER;
        marker_launch = !stall;
        finish = !stall;
      end
    end else if (cur_valid) begin
      launch = !stall;
      launch_kind = BCAST_PASS_START;
      finish = !stall;
    end
  end

  assign advance = !cur_valid || finish;
  assign entry_ready = !next_valid;
  assign entry_take = entry_valid && entry_ready;
  assign entry_store = entry_take && ((entry_kind != BCAST_RESIDUE) || (entry_mask != 12'd0));

  // entry registers
  // a word goes straight to the current register when the next register is
  // empty, which keeps words back to back with entry_ready taken from a flop
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (advance) begin
      cur_valid <= next_valid || entry_store;
      next_valid <= next_valid && entry_store;
    end else if (!next_valid) begin
      next_valid <= entry_store;
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance && next_valid) begin
      cur_kind <= next_kind;
      cur_codes <= next_codes;
      cur_mask <= next_mask;
    end else if (advance) begin
      cur_kind <= entry_kind;
      cur_codes <= entry_data;
      cur_mask <= entry_mask;
    end else if (launch) begin
      cur_mask <= cur_mask & ~lowest_slot;
    end

    if (entry_store && (next_valid || !advance)) begin
      next_kind <= entry_kind;
      next_codes <= entry_data;
      next_mask <= entry_mask;
    end
  end

  // flush state
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      delimiters <= '0;
      residue_since_flush <= 1'b0;
      flush_done <= 1'b0;
      flush_marker <= 1'b0;
    end else begin
      flush_done <= flush_skip || marker_launch;
      flush_marker <= marker_launch;
      if (marker_launch) begin
        delimiters <= '0;
        residue_since_flush <= 1'b0;
      end else if (launch && cur_kind == BCAST_MARKER) begin
        delimiters <= delimiters + COUNT_BITS'(1);
      end else if (launch && cur_kind == BCAST_RESIDUE) begin
        residue_since_flush <= 1'b1;
      end
    end
  end

  // source register
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= launch;
    end
  end

  always_ff @(posedge clk_core) begin
    bcast_kind <= launch_kind;
    bcast_code <= launch_code;
  end

endmodule
