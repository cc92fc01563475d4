module sxt_merge_tree
  import sxt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [4*UNITS-1:0]                   leaf_valid,
  input  logic [4*UNITS-1:0][3:0]              leaf_index,
  input  logic [4*UNITS-1:0][7:0]              leaf_tag_word,
  input  logic [4*UNITS-1:0][SLOT_BITS-1:0]    leaf_tag_slot,
  output logic [4*UNITS-1:0]                   leaf_ready,

  output logic [UNITS-1:0]                     seed_valid,
  output logic [UNITS-1:0][QPOS_BITS-1:0]      seed_qpos,
  output logic [UNITS-1:0][7:0]                seed_tag_word,
  output logic [UNITS-1:0][SLOT_BITS-1:0]      seed_tag_slot,
  input  logic [UNITS-1:0]                     seed_ready,

  input  logic [7:0]                           newest_word,
  output logic                                 old,
  output logic                                 idle
);

  localparam int LEAF_BITS = 4 + 8 + SLOT_BITS;
  localparam int PAIRS = 2 * UNITS;

  logic [PAIRS-1:0]                 pair_valid;
  logic [PAIRS-1:0][LEAF_BITS:0]    pair_data;
  logic [PAIRS-1:0]                 pair_ready;
  logic [UNITS-1:0][LEAF_BITS+1:0]  unit_data;
  logic [PAIRS-1:0][7:0]            pair_word;
  logic [UNITS-1:0][7:0]            unit_word;
  logic                             old_now;

  // groups 2k and 2k+1
  for (genvar k = 0; k < PAIRS; k++) begin : g_pair
    sxt_merge_node #(
      .WIDTH(LEAF_BITS)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .a_valid(leaf_valid[2*k]),
      .a_data({leaf_index[2*k], leaf_tag_word[2*k], leaf_tag_slot[2*k]}),
      .a_ready(leaf_ready[2*k]),
      .b_valid(leaf_valid[2*k+1]),
      .b_data({leaf_index[2*k+1], leaf_tag_word[2*k+1], leaf_tag_slot[2*k+1]}),
      .b_ready(leaf_ready[2*k+1]),
      .out_valid(pair_valid[k]),
      .out_data(pair_data[k]),
      .out_ready(pair_ready[k])
    );

    assign pair_word[k] = pair_data[k][SLOT_BITS +: 8];
  end

  // groups 4u to 4u+3, one output for each extension unit
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    sxt_merge_node #(
      .WIDTH(LEAF_BITS + 1)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .a_valid(pair_valid[2*u]),
      .a_data(pair_data[2*u]),
      .a_ready(pair_ready[2*u]),
      .b_valid(pair_valid[2*u+1]),
      .b_data(pair_data[2*u+1]),
      .b_ready(pair_ready[2*u+1]),
      .out_valid(seed_valid[u]),
      .out_data(unit_data[u]),
      .out_ready(seed_ready[u])
    );

    assign seed_qpos[u] = {2'(u), unit_data[u][LEAF_BITS+1 -: 6]};
    assign seed_tag_word[u] = unit_data[u][SLOT_BITS +: 8];
    assign seed_tag_slot[u] = unit_data[u][SLOT_BITS-1:0];
    assign unit_word[u] = seed_tag_word[u];
  end

  sxt_age_guard #(
    .SOURCES(PAIRS + UNITS)
  ) u_age (
    .newest_word(newest_word),
    .valid({seed_valid, pair_valid}),
    .word({unit_word, pair_word}),
    .old(old_now)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old <= 1'b0;
    end else begin
      old <= old_now;
    end
  end

  assign idle = pair_valid == '0 && seed_valid == '0;

endmodule
