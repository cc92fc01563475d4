module sxt_element_group
  import sxt_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 shift,
  input  logic [CODE_BITS-1:0]                 shift_in,
  output logic [CODE_BITS-1:0]                 shift_out,

  input  logic [GROUP_SIZE-1:0]                query_write,
  input  logic [GROUP_SIZE-1:0][CODE_BITS-1:0] query_code,
  input  logic [GROUP_SIZE-1:0]                query_live,

  input  logic                                 match_before,
  input  logic [1:0]                           match_after,
  output logic [1:0]                           match_first,
  output logic                                 match_last,
  output logic [GROUP_SIZE-1:0]                start
);

  logic [GROUP_SIZE-1:0][CODE_BITS-1:0] query;
  logic [GROUP_SIZE-1:0][CODE_BITS-1:0] subject;
  logic [GROUP_SIZE-1:0][CODE_BITS-1:0] subject_next;
  logic [GROUP_SIZE-1:0]                match;
  logic [GROUP_SIZE+2:0]                match_window;
  logic                                 shift_clk;

  // query registers
  always_ff @(posedge clk) begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      if (!rst_n) begin
        query[i] <= CODE_PAD;
      end else if (query_write[i]) begin
        query[i] <= query_code[i];
      end
    end
  end

  // database shift register, gated on the shift
  sxt_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift || !rst_n),
    .test_enable(scan_en),
    .gated_clk(shift_clk)
  );

  assign subject_next = {shift_in, subject[GROUP_SIZE-1:1]};

  // only the two upper code bits are reset: codes 24 and above never match
  always_ff @(posedge shift_clk) begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      if (!rst_n) begin
        subject[i][4:3] <= 2'b11;
      end else begin
        subject[i][4:3] <= subject_next[i][4:3];
      end
    end
  end

  always_ff @(posedge shift_clk) begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      subject[i][2:0] <= subject_next[i][2:0];
    end
  end

  assign shift_out = subject[0];

  // compare; an element at or beyond the query length never matches
  always_comb begin
    for (int i = 0; i < GROUP_SIZE; i++) begin
      match[i] = query_live[i] && (query[i] == subject[i]) && !(subject[i][4] && subject[i][3]);
    end
  end

  assign match_first = match[1:0];
  assign match_last = match[GROUP_SIZE-1];
  assign match_window = {match_after, match, match_before};

  // run starts, indexed by the query position of the seed word
  always_comb begin
    for (int j = 0; j < GROUP_SIZE; j++) begin
      start[j] = !match_window[j] && match_window[j+1] && match_window[j+2] && match_window[j+3];
    end
  end

endmodule
