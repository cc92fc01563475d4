module sxt_async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic [3:0]       wr_level,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_open,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 8;

  logic [WIDTH-1:0] entries [DEPTH];
  logic [3:0]       wr_count;
  logic [3:0]       wr_count_next;
  logic [3:0]       wr_gray;
  logic [3:0]       rd_gray_sync;
  logic [3:0]       rd_count;
  logic [3:0]       rd_count_next;
  logic [3:0]       rd_gray;
  logic [3:0]       wr_gray_sync;
  logic             rd_empty;
  logic             rd_load;

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // write side
  assign wr_count_next = wr_count + 4'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_count <= '0;
      wr_gray <= '0;
    end else if (wr_valid) begin
      wr_count <= wr_count_next;
      wr_gray <= to_gray(wr_count_next);
    end
  end

  sxt_sync #(
    .WIDTH(4)
  ) u_rd_gray_sync (
    .clk(wr_clk),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  assign wr_level = wr_count - from_gray(rd_gray_sync);

  // registered full flag: the level after this cycle's write, against the
  // read pointer as synchronized now. A read seen in the next cycle can only
  // lower the level, so the flag is never low with eight words held, and it
  // releases a freed entry one write cycle after wr_level does. The flag
  // starts at a register, so a writer's ready does not pass the Gray decode
  // and the level compare.
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_full <= 1'b0;
    end else begin
      wr_full <= (wr_level + 4'(wr_valid)) == 4'd8;
    end
  end

  // storage, one gated clock per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_write;
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    assign entry_write = wr_valid && (wr_count[2:0] == 3'(i));

    sxt_clock_gate u_gate (
      .clk(wr_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= wr_data;
    end

    assign entries[i] = stored;
  end

  // read side
  sxt_sync #(
    .WIDTH(4)
  ) u_wr_gray_sync (
    .clk(rd_clk),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  assign rd_empty = (rd_gray == wr_gray_sync);
  assign rd_load = rd_open && !rd_empty && (!rd_valid || rd_ready);
  assign rd_count_next = rd_count + 4'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_count <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (rd_load) begin
        rd_count <= rd_count_next;
        rd_gray <= to_gray(rd_count_next);
      end
      rd_valid <= rd_open && (rd_load || (rd_valid && !rd_ready));
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_load) begin
      rd_data <= entries[rd_count[2:0]];
    end
  end

`ifndef SYNTHESIS
  // gate-level runs start from random flops, so the checks wait until
  // this module has seen its own reset
  logic reset_seen = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  write_when_full : assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || !reset_seen) (!wr_valid || (wr_level != 4'd8)));
  // the registered flag is high whenever eight words are held
  full_flag_safe : assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || !reset_seen) ((wr_level != 4'd8) || wr_full));
`endif

endmodule
