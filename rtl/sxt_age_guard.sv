module sxt_age_guard
  import sxt_pkg::*;
#(
  parameter int SOURCES = 1
) (
  input  logic [7:0]              newest_word,
  input  logic [SOURCES-1:0]      valid,
  input  logic [SOURCES-1:0][7:0] word,
  output logic                    old
);

  logic [SOURCES-1:0] source_old;

  // distance in words, modulo 256
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      source_old[s] = valid[s] && 8'(newest_word - word[s]) >= 8'(GUARD_WORDS);
    end
  end

  assign old = source_old != '0;

endmodule
