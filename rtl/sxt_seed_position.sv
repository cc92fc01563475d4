module sxt_seed_position
  import sxt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [QPOS_BITS-1:0] in_qpos,
  input  logic [7:0]           in_tag_word,
  input  logic [SLOT_BITS-1:0] in_tag_slot,
  output logic                 in_ready,

  input  logic [WORD_BITS-1:0] newest_word,

  output logic                 seed_valid,
  output logic [QPOS_BITS-1:0] seed_qpos,
  output logic [WORD_BITS-1:0] seed_word,
  output logic [SLOT_BITS-1:0] seed_slot,
  input  logic                 seed_ready,

  output logic                 old,
  output logic                 idle
);

  localparam int OFFSET_MAX = 11 + (1 << QPOS_BITS) - 1;
  localparam int OFFSET_BITS = $clog2(OFFSET_MAX + 1);
  localparam int CARRY_BITS = $clog2(OFFSET_MAX / RESIDUES_PER_WORD + 1);

  logic [OFFSET_BITS-1:0] offset;
  logic [CARRY_BITS-1:0]  offset_words;
  logic [SLOT_BITS-1:0]   offset_slot;
  logic                   word_borrow;
  logic                   split_ready;

  logic                   split_valid;
  logic [QPOS_BITS-1:0]   split_qpos;
  logic [WORD_BITS-1:0]   split_left_word;
  logic [CARRY_BITS-1:0]  split_words;
  logic [SLOT_BITS-1:0]   split_slot;
  logic [7:0]             seed_left_word;
  logic                   old_now;

  function automatic logic [CARRY_BITS-1:0] words_in(input logic [OFFSET_BITS-1:0] value);
    words_in = '0;
    for (int k = 1; k <= OFFSET_MAX / RESIDUES_PER_WORD; k++) begin
      if (value >= OFFSET_BITS'(k * RESIDUES_PER_WORD)) begin
        words_in = CARRY_BITS'(k);
      end
    end
  endfunction

  // slot plus query offset, split into words and slot
  assign offset = OFFSET_BITS'(in_tag_slot) + OFFSET_BITS'(in_qpos);
  assign offset_words = words_in(offset);
  assign offset_slot =
    SLOT_BITS'(offset - OFFSET_BITS'(offset_words) * OFFSET_BITS'(RESIDUES_PER_WORD));

  // The tag keeps the low 8 bits of the word. The age guard holds every seed
  // within 256 words of the newest residue, so the high bits follow from it.
  assign word_borrow = in_tag_word > newest_word[7:0];

  assign in_ready = !split_valid || split_ready;
  assign split_ready = !seed_valid || seed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      seed_valid <= 1'b0;
    end else begin
      if (in_ready) begin
        split_valid <= in_valid;
      end
      if (split_ready) begin
        seed_valid <= split_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      split_qpos <= in_qpos;
      split_left_word <= {newest_word[WORD_BITS-1:8] - (WORD_BITS-8)'(word_borrow), in_tag_word};
      split_words <= offset_words;
      split_slot <= offset_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid && split_ready) begin
      seed_qpos <= split_qpos;
      seed_word <= split_left_word + WORD_BITS'(split_words);
      seed_slot <= split_slot;
      seed_left_word <= split_left_word[7:0];
    end
  end

  sxt_age_guard #(
    .SOURCES(2)
  ) u_age (
    .newest_word(newest_word[7:0]),
    .valid({seed_valid, split_valid}),
    .word({seed_left_word, split_left_word[7:0]}),
    .old(old_now)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old <= 1'b0;
    end else begin
      old <= old_now;
    end
  end

  assign idle = !split_valid && !seed_valid;

endmodule
