module sxt_tile
  import sxt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [2:0]  tile_id,

  input  logic        bcast_valid,
  input  logic [1:0]  bcast_kind,
  input  logic [4:0]  bcast_code,
  output logic        stall_req,

  input  logic        cfg_valid,
  input  logic        cfg_all,
  input  logic [2:0]  cfg_tile,
  input  logic [2:0]  cfg_kind,
  input  logic [8:0]  cfg_addr,
  input  logic [59:0] cfg_data,
  output logic        cfg_ack,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int LEFT_WORDS = (ELEMENTS + RESIDUES_PER_WORD - 1) / RESIDUES_PER_WORD;
  localparam int LEFT_SLOT = LEFT_WORDS * RESIDUES_PER_WORD - ELEMENTS;

  logic                      reset_n;
  logic [2:0]                tile_number;

  logic [GROUPS-1:0]         reset_n_elements;
  logic [GROUPS-1:0]         reset_n_group;
  logic [UNITS-1:0]          reset_n_unit;
  logic                      reset_n_tree;

  // input and array control
  logic                      head_valid;
  logic [1:0]                head_kind;
  logic [CODE_BITS-1:0]      head_code;
  logic                      skid_high;
  logic                      consume;
  logic                      frozen;
  logic                      shift;
  logic                      head_residue_next;
  logic                      shift_next;
  logic [GROUPS-1:0]         shift_group;
  logic                      shift_tree;
  logic                      shifted;
  logic                      captured;
  logic                      pass_start;
  logic                      drain_done;
  logic                      idle_now;
  logic                      idle;

  // positions
  logic [WORD_BITS-1:0]      position_word;
  logic [SLOT_BITS-1:0]      position_slot;
  logic [7:0]                left_word;
  logic [SLOT_BITS-1:0]      left_slot;
  logic [7:0]                capture_word;
  logic [SLOT_BITS-1:0]      capture_slot;
  logic                      db_valid;
  logic [CODE_BITS-1:0]      db_code;
  logic [WORD_BITS-1:0]      db_word;
  logic [SLOT_BITS-1:0]      db_slot;
  logic [GROUPS-1:0][7:0]    newest_group;
  logic [7:0]                newest_tree;

  // configuration
  logic [QUERY_BEATS-1:0]    query_write;
  logic [59:0]               write_data;
  logic                      prof_we;
  logic                      prof_high;
  logic [QPOS_BITS-1:0]      prof_addr;
  logic [QLEN_BITS-1:0]      query_length;
  logic [ELEMENTS-1:0]       query_live;
  logic [XDROP_BITS-1:0]     xdrop;
  logic [THRESHOLD_BITS-1:0] threshold;

  // groups
  logic [GROUPS-1:0][CODE_BITS-1:0] group_shift_out;
  logic [GROUPS-1:0][1:0]           group_match_first;
  logic [GROUPS-1:0]                group_match_last;
  logic [GROUPS-1:0]                group_hold;
  logic [GROUPS-1:0]                group_stall;
  logic [GROUPS-1:0]                group_idle;
  logic [GROUPS-1:0]                seed_stall;
  logic [GROUPS-1:0]                seed_idle;

  // merge tree
  logic [GROUPS-1:0]                 leaf_valid;
  logic [GROUPS-1:0][QPOS_BITS-1:0]  leaf_qpos;
  logic [GROUPS-1:0][7:0]            leaf_tag_word;
  logic [GROUPS-1:0][SLOT_BITS-1:0]  leaf_tag_slot;
  logic [GROUPS-1:0]                 leaf_ready;
  logic [UNITS-1:0]                  tree_valid;
  logic [UNITS-1:0][QPOS_BITS-1:0]   tree_qpos;
  logic [UNITS-1:0][7:0]             tree_tag_word;
  logic [UNITS-1:0][SLOT_BITS-1:0]   tree_tag_slot;
  logic [UNITS-1:0]                  tree_ready;
  logic                              tree_old;
  logic                              tree_idle;

  // extension units
  logic [UNITS-1:0]                      seed_valid;
  logic [UNITS-1:0]                      seed_ready;
  logic [UNITS-1:0][QPOS_BITS-1:0]       seed_qpos;
  logic [UNITS-1:0][WORD_BITS-1:0]       seed_word;
  logic [UNITS-1:0][SLOT_BITS-1:0]       seed_slot;
  logic [UNITS-1:0]                      position_old;
  logic [UNITS-1:0]                      position_idle;
  logic [UNITS-1:0]                      unit_busy;
  logic [UNITS-1:0][WORD_BITS-1:0]       unit_busy_word;
  logic [UNITS-1:0][7:0]                 unit_left_word;
  logic                                  unit_old_now;
  logic                                  unit_old;
  logic [UNITS-1:0]                      unit_rec_valid;
  logic [UNITS-1:0]                      unit_rec_ready;
  logic [UNITS-1:0][QPOS_BITS-1:0]       unit_rec_qstart;
  logic [UNITS-1:0][QLEN_BITS-1:0]       unit_rec_length;
  logic [UNITS-1:0][THRESHOLD_BITS-1:0]  unit_rec_score;
  logic [UNITS-1:0][WORD_BITS-1:0]       unit_rec_word;
  logic [UNITS-1:0][SLOT_BITS-1:0]       unit_rec_slot;
  logic                                  records_idle;

  // Reset and strap registers. The core runs from the registered reset, while
  // the port registers take rst_n itself, so a transfer offered in the first
  // cycle after reset is kept.
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
    tile_number <= tile_id;
  end

  // Each element group, merge loop with its seed fifo, extension unit and
  // the merge tree takes the reset and the newest word from a copy of its
  // own. One register each, repair buffered them as chains across the tile
  // and missed setup by up to 51.7 ps (run r15). A copy has the same input
  // as the register it copies and holds the same value, and keep stops
  // synthesis from merging the copies.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_n_elements[g] <= rst_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_n_group[g] <= rst_n;
    end
  end

  for (genvar u = 0; u < UNITS; u++) begin : g_unit_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      reset_n_unit[u] <= rst_n;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    reset_n_tree <= rst_n;
  end

  assign scan_out = '0;

  // broadcast input and skid fifo
  sxt_tile_input u_input (
    .clk(clk_core),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .scan_en(scan_en),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_code(bcast_code),
    .consume(consume),
    .head_valid(head_valid),
    .head_kind(head_kind),
    .head_code(head_code),
    .head_residue_next(head_residue_next),
    .skid_high(skid_high)
  );

  // array input
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      frozen <= 1'b0;
    end else begin
      frozen <= group_hold != '0;
    end
  end

  assign shift = head_valid && head_kind == BCAST_RESIDUE && !frozen;

  // kind 3 is never sent and is taken as a pass start, so it cannot block the input
  assign pass_start = head_valid && head_kind >= BCAST_PASS_START;
  assign drain_done = head_valid && head_kind == BCAST_MARKER && idle;
  assign consume = shift || drain_done || pass_start;

  // compare in the cycle after a shift, capture in the next
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      shifted <= 1'b0;
      captured <= 1'b0;
    end else begin
      shifted <= shift;
      captured <= shifted;
    end
  end

  always_ff @(posedge clk_core) begin
    capture_word <= left_word;
    capture_slot <= left_slot;
  end

  // database position of the next residue and of element 0
  always_ff @(posedge clk_core) begin
    if (!reset_n || pass_start) begin
      position_word <= '0;
      position_slot <= '0;
      left_word <= 8'(-LEFT_WORDS);
      left_slot <= SLOT_BITS'(LEFT_SLOT);
    end else if (shift) begin
      if (position_slot == SLOT_BITS'(RESIDUES_PER_WORD - 1)) begin
        position_word <= position_word + 1'b1;
        position_slot <= '0;
      end else begin
        position_slot <= position_slot + 1'b1;
      end
      if (left_slot == SLOT_BITS'(RESIDUES_PER_WORD - 1)) begin
        left_word <= left_word + 1'b1;
        left_slot <= '0;
      end else begin
        left_slot <= left_slot + 1'b1;
      end
    end
  end

  // window feed; the last word written is also the newest word
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      db_valid <= 1'b0;
    end else begin
      db_valid <= shift;
    end
  end

  always_ff @(posedge clk_core) begin
    if (shift) begin
      db_code <= head_code;
      db_word <= position_word;
      db_slot <= position_slot;
    end
  end

  // Each newest-word copy takes its enable from a register of its own that
  // holds the value of shift in the same cycle. Shift alone on all 104 bits
  // missed setup by 21.4 ps (run r17).
  assign shift_next = head_residue_next && group_hold == '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_newest
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        shift_group[g] <= 1'b0;
      end else begin
        shift_group[g] <= shift_next;
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (shift_group[g]) begin
        newest_group[g] <= position_word[7:0];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      shift_tree <= 1'b0;
    end else begin
      shift_tree <= shift_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (shift_tree) begin
      newest_tree <= position_word[7:0];
    end
  end

  // configuration
  sxt_tile_config u_config (
    .clk(clk_core),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .tile_id(tile_number),
    .cfg_valid(cfg_valid),
    .cfg_all(cfg_all),
    .cfg_tile(cfg_tile),
    .cfg_kind(cfg_kind),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .query_write(query_write),
    .write_data(write_data),
    .prof_we(prof_we),
    .prof_high(prof_high),
    .prof_addr(prof_addr),
    .query_length(query_length),
    .query_live(query_live),
    .xdrop(xdrop),
    .threshold(threshold)
  );

  // element groups, merge loops and seed fifos
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP_SIZE-1:0]                query_element_write;
    logic [GROUP_SIZE-1:0][CODE_BITS-1:0] query_element_code;
    logic [GROUP_SIZE-1:0]                start;
    logic                                 seed_push;
    logic [3:0]                           seed_index;
    logic [7:0]                           seed_tag_word;
    logic [SLOT_BITS-1:0]                 seed_tag_slot;
    logic                                 seed_full;
    logic [3:0]                           leaf_index;

    for (genvar j = 0; j < GROUP_SIZE; j++) begin : g_element
      localparam int ELEMENT = g * GROUP_SIZE + j;

      assign query_element_write[j] = query_write[ELEMENT / RESIDUES_PER_WORD];
      assign query_element_code[j] =
        write_data[CODE_BITS * (ELEMENT % RESIDUES_PER_WORD) +: CODE_BITS];
    end

    sxt_element_group u_elements (
      .clk(clk_core),
      .rst_n(reset_n_elements[g]),
      .scan_en(scan_en),
      .shift(shift),
      .shift_in(g == GROUPS - 1 ? head_code : group_shift_out[(g + 1) % GROUPS]),
      .shift_out(group_shift_out[g]),
      .query_write(query_element_write),
      .query_code(query_element_code),
      .query_live(query_live[g * GROUP_SIZE +: GROUP_SIZE]),
      .match_before(g == 0 ? 1'b0 : group_match_last[(g + GROUPS - 1) % GROUPS]),
      .match_after(g == GROUPS - 1 ? 2'b00 : group_match_first[(g + 1) % GROUPS]),
      .match_first(group_match_first[g]),
      .match_last(group_match_last[g]),
      .start(start)
    );

    sxt_group_merge u_merge (
      .clk(clk_core),
      .rst_n(reset_n_group[g]),
      .scan_en(scan_en),
      .shifted(shifted),
      .capture(captured),
      .start(start),
      .tag_word(capture_word),
      .tag_slot(capture_slot),
      .newest_word(newest_group[g]),
      .hold(group_hold[g]),
      .stall(group_stall[g]),
      .idle(group_idle[g]),
      .seed_push(seed_push),
      .seed_index(seed_index),
      .seed_tag_word(seed_tag_word),
      .seed_tag_slot(seed_tag_slot),
      .seed_full(seed_full)
    );

    sxt_seed_fifo u_seeds (
      .clk(clk_core),
      .rst_n(reset_n_group[g]),
      .scan_en(scan_en),
      .push(seed_push),
      .push_index(seed_index),
      .push_tag_word(seed_tag_word),
      .push_tag_slot(seed_tag_slot),
      .full(seed_full),
      .seed_valid(leaf_valid[g]),
      .seed_index(leaf_index),
      .seed_tag_word(leaf_tag_word[g]),
      .seed_tag_slot(leaf_tag_slot[g]),
      .seed_ready(leaf_ready[g]),
      .newest_word(newest_group[g]),
      .stall(seed_stall[g]),
      .idle(seed_idle[g])
    );

    // seed query position
    assign leaf_qpos[g] = {(QPOS_BITS - 4)'(g), leaf_index};
  end

  sxt_merge_tree u_tree (
    .clk(clk_core),
    .rst_n(reset_n_tree),
    .leaf_valid(leaf_valid),
    .leaf_qpos(leaf_qpos),
    .leaf_tag_word(leaf_tag_word),
    .leaf_tag_slot(leaf_tag_slot),
    .leaf_ready(leaf_ready),
    .seed_valid(tree_valid),
    .seed_qpos(tree_qpos),
    .seed_tag_word(tree_tag_word),
    .seed_tag_slot(tree_tag_slot),
    .seed_ready(tree_ready),
    .newest_word(newest_tree),
    .old(tree_old),
    .idle(tree_idle)
  );

  // seed positions and extension units
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    sxt_seed_position u_position (
      .clk(clk_core),
      .rst_n(reset_n_unit[u]),
      .in_valid(tree_valid[u]),
      .in_qpos(tree_qpos[u]),
      .in_tag_word(tree_tag_word[u]),
      .in_tag_slot(tree_tag_slot[u]),
      .in_ready(tree_ready[u]),
      .newest_word(db_word),
      .seed_valid(seed_valid[u]),
      .seed_qpos(seed_qpos[u]),
      .seed_word(seed_word[u]),
      .seed_slot(seed_slot[u]),
      .seed_ready(seed_ready[u]),
      .old(position_old[u]),
      .idle(position_idle[u])
    );

    sxt_extend u_extend (
      .clk_core(clk_core),
      .rst_n(reset_n_unit[u]),
      .scan_en(scan_en),
      .db_valid(db_valid),
      .db_code(db_code),
      .db_word(db_word),
      .db_slot(db_slot),
      .prof_we(prof_we),
      .prof_high(prof_high),
      .prof_addr(prof_addr),
      .prof_data(write_data),
      .query_length(query_length),
      .xdrop(xdrop),
      .threshold(threshold),
      .seed_valid(seed_valid[u]),
      .seed_ready(seed_ready[u]),
      .seed_qpos(seed_qpos[u]),
      .seed_word(seed_word[u]),
      .seed_slot(seed_slot[u]),
      .busy(unit_busy[u]),
      .busy_word(unit_busy_word[u]),
      .rec_valid(unit_rec_valid[u]),
      .rec_ready(unit_rec_ready[u]),
      .rec_qstart(unit_rec_qstart[u]),
      .rec_length(unit_rec_length[u]),
      .rec_score(unit_rec_score[u]),
      .rec_word(unit_rec_word[u]),
      .rec_slot(unit_rec_slot[u])
    );

    assign unit_left_word[u] = unit_busy_word[u][7:0];
  end

  sxt_age_guard #(
    .SOURCES(UNITS)
  ) u_unit_age (
    .newest_word(newest_tree),
    .valid(unit_busy),
    .word(unit_left_word),
    .old(unit_old_now)
  );

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      unit_old <= 1'b0;
    end else begin
      unit_old <= unit_old_now;
    end
  end

  // records
  sxt_tile_records u_records (
    .clk(clk_core),
    .rst_n(reset_n),
    .port_rst_n(rst_n),
    .tile_id(tile_number),
    .unit_valid(unit_rec_valid),
    .unit_ready(unit_rec_ready),
    .unit_qstart(unit_rec_qstart),
    .unit_length(unit_rec_length),
    .unit_score(unit_rec_score),
    .unit_word(unit_rec_word),
    .unit_slot(unit_rec_slot),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .idle(records_idle)
  );

  // Drain. A marker at the array input stops the array, so a tile seen empty
  // one cycle earlier is still empty.
  assign idle_now = !shift && !shifted && !captured && group_idle == '1 && seed_idle == '1
    && tree_idle && position_idle == '1 && unit_busy == '0 && unit_rec_valid == '0
    && records_idle;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_now;
    end
  end

`ifndef SYNTHESIS
  // gate-level runs start from random flops, so the check waits until the
  // tile has seen its own reset
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (reset_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  shift_copies: assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1 || !reset_seen)
    shift_group == {GROUPS{shift}} && shift_tree == shift);
`endif

  // acknowledge and stall port registers
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      stall_req <= 1'b0;
    end else begin
      cfg_ack <= drain_done;
      stall_req <= skid_high || group_stall != '0 || seed_stall != '0 || tree_old
        || position_old != '0 || unit_old;
    end
  end

endmodule
