module sxt_merge_tree
  import sxt_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [GROUPS-1:0]                  leaf_valid,
  input  logic [GROUPS-1:0][QPOS_BITS-1:0]   leaf_qpos,
  input  logic [GROUPS-1:0][7:0]             leaf_tag_word,
  input  logic [GROUPS-1:0][SLOT_BITS-1:0]   leaf_tag_slot,
  output logic [GROUPS-1:0]                  leaf_ready,

  output logic [UNITS-1:0]                   seed_valid,
  output logic [UNITS-1:0][QPOS_BITS-1:0]    seed_qpos,
  output logic [UNITS-1:0][7:0]              seed_tag_word,
  output logic [UNITS-1:0][SLOT_BITS-1:0]    seed_tag_slot,
  input  logic [UNITS-1:0]                   seed_ready,

  input  logic [7:0]                         newest_word,
  output logic                               old,
  output logic                               idle
);

  localparam int SEED_BITS = QPOS_BITS + 8 + SLOT_BITS;
  localparam int PAIRS = 2 * UNITS;

  logic [GROUPS-1:0][SEED_BITS-1:0] leaf_data;
  logic [PAIRS-1:0]                 pair_valid;
  logic [PAIRS-1:0][SEED_BITS-1:0]  pair_data;
  logic [PAIRS-1:0]                 pair_ready;
  logic [UNITS-1:0][SEED_BITS-1:0]  unit_data;
  logic [PAIRS-1:0][7:0]            pair_word;
  logic [UNITS-1:0][7:0]            unit_word;
  logic                             old_now;

  for (genvar g = 0; g < GROUPS; g++) begin : g_leaf
    assign leaf_data[g] = {leaf_qpos[g], leaf_tag_word[g], leaf_tag_slot[g]};
  end

  // Group g feeds unit g mod UNITS, so every unit has three or four groups at
  // any array size and a short query still reaches every unit.
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    // groups u and u+4
    sxt_merge_node #(
      .WIDTH(SEED_BITS)
    ) u_low (
      .clk(clk),
      .rst_n(rst_n),
      .a_valid(leaf_valid[u]),
      .a_data(leaf_data[u]),
      .a_ready(leaf_ready[u]),
      .b_valid(leaf_valid[u + UNITS]),
      .b_data(leaf_data[u + UNITS]),
      .b_ready(leaf_ready[u + UNITS]),
      .out_valid(pair_valid[2 * u]),
      .out_data(pair_data[2 * u]),
      .out_ready(pair_ready[2 * u])
    );

    // groups u+8 and u+12
    if (u + 3 * UNITS < GROUPS) begin : g_high
      sxt_merge_node #(
        .WIDTH(SEED_BITS)
      ) u_high (
        .clk(clk),
        .rst_n(rst_n),
        .a_valid(leaf_valid[u + 2 * UNITS]),
        .a_data(leaf_data[u + 2 * UNITS]),
        .a_ready(leaf_ready[u + 2 * UNITS]),
        .b_valid(leaf_valid[u + 3 * UNITS]),
        .b_data(leaf_data[u + 3 * UNITS]),
        .b_ready(leaf_ready[u + 3 * UNITS]),
        .out_valid(pair_valid[2 * u + 1]),
        .out_data(pair_data[2 * u + 1]),
        .out_ready(pair_ready[2 * u + 1])
      );
    end else begin : g_high_single
      logic                 accept;
      logic                 stage_valid;
      logic [SEED_BITS-1:0] stage_data;

      // Group u+8 alone passes through one register stage, so its seeds take
      // as many cycles to the unit as those of the other groups.
      assign accept = !stage_valid || pair_ready[2 * u + 1];
      assign leaf_ready[u + 2 * UNITS] = accept;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid <= 1'b0;
        end else if (accept) begin
          stage_valid <= leaf_valid[u + 2 * UNITS];
        end
      end

      always_ff @(posedge clk) begin
        if (accept && leaf_valid[u + 2 * UNITS]) begin
          stage_data <= leaf_data[u + 2 * UNITS];
        end
      end

      assign pair_valid[2 * u + 1] = stage_valid;
      assign pair_data[2 * u + 1] = stage_data;
    end

    // one output for each extension unit
    sxt_merge_node #(
      .WIDTH(SEED_BITS)
    ) u_node (
      .clk(clk),
      .rst_n(rst_n),
      .a_valid(pair_valid[2 * u]),
      .a_data(pair_data[2 * u]),
      .a_ready(pair_ready[2 * u]),
      .b_valid(pair_valid[2 * u + 1]),
      .b_data(pair_data[2 * u + 1]),
      .b_ready(pair_ready[2 * u + 1]),
      .out_valid(seed_valid[u]),
      .out_data(unit_data[u]),
      .out_ready(seed_ready[u])
    );

    assign pair_word[2 * u] = pair_data[2 * u][SLOT_BITS +: 8];
    assign pair_word[2 * u + 1] = pair_data[2 * u + 1][SLOT_BITS +: 8];
    assign seed_qpos[u] = unit_data[u][SLOT_BITS + 8 +: QPOS_BITS];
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
