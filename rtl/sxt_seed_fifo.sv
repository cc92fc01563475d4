module sxt_seed_fifo
  import sxt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [3:0]           push_index,
  input  logic [7:0]           push_tag_word,
  input  logic [SLOT_BITS-1:0] push_tag_slot,
  output logic                 full,

  output logic                 seed_valid,
  output logic [3:0]           seed_index,
  output logic [7:0]           seed_tag_word,
  output logic [SLOT_BITS-1:0] seed_tag_slot,
  input  logic                 seed_ready,

  input  logic [7:0]           newest_word,
  output logic                 stall,
  output logic                 idle
);

  localparam int ENTRY_BITS = 4 + 8 + SLOT_BITS;
  localparam int COUNT_BITS = $clog2(SEED_FIFO_DEPTH + 1);

  logic [COUNT_BITS-1:0] count;
  logic                  old;

  sxt_fifo #(
    .WIDTH(ENTRY_BITS),
    .DEPTH(SEED_FIFO_DEPTH)
  ) u_seeds (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(push),
    .push_data({push_index, push_tag_word, push_tag_slot}),
    .pop(seed_valid && seed_ready),
    .head_data({seed_index, seed_tag_word, seed_tag_slot}),
    .count(count)
  );

  assign full = count == COUNT_BITS'(SEED_FIFO_DEPTH);
  assign seed_valid = count != '0;
  assign idle = !seed_valid;

  // high water and age guard
  sxt_age_guard #(
    .SOURCES(1)
  ) u_age (
    .newest_word(newest_word),
    .valid(seed_valid),
    .word(seed_tag_word),
    .old(old)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
    end else begin
      stall <= count >= COUNT_BITS'(SEED_FIFO_HIGH_WATER) || old;
    end
  end

endmodule
