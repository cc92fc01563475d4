`timescale 1ns/1ps

// The top testbench with a probe of the stall loop. The probe reaches inside
// the design, so it stays out of the bench that sign-off runs.
module sxt_stall_bench;
  import sxt_pkg::*;

  localparam int FIFOS = 1 + 2 * GROUPS + 1;
  localparam int GUARDS = 2 * GROUPS + 1 + UNITS + 1;

  sxt_top_tb bench ();

  // high-water marks of every FIFO of every tile: the skid FIFO, then the
  // flag FIFO and the seed FIFO of each group, and last the tile's age guards
  logic [TILES-1:0][FIFOS-1:0] high;
  logic [TILES-1:0][GUARDS-1:0] guard_old;
  logic [TILES-1:0][4:0]       skid_count;
  int                          skid_peak = 0;
  logic [TILES-1:0]            tile_reset_n;
  logic                        source_reset_n;
  logic                        launch;
  logic                        clk_core;

  assign clk_core = bench.clk_core;
  assign launch = bench.dut.source_valid;
  assign source_reset_n = bench.dut.reset_west_n;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    assign tile_reset_n[k] = bench.dut.g_tile[k].u_tile.reset_n;
    assign high[k][0] = bench.dut.g_tile[k].u_tile.u_input.skid_count >= SKID_HIGH_WATER;
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign high[k][1 + g] = bench.dut.g_tile[k].u_tile.g_group[g].u_merge.flag_count >= FLAG_FIFO_DEPTH - 1;
      assign high[k][1 + GROUPS + g] =
        bench.dut.g_tile[k].u_tile.g_group[g].u_seeds.count >= SEED_FIFO_HIGH_WATER;
      assign guard_old[k][2 * g] = bench.dut.g_tile[k].u_tile.g_group[g].u_merge.u_age.old;
      assign guard_old[k][2 * g + 1] = bench.dut.g_tile[k].u_tile.g_group[g].u_seeds.u_age.old;
    end
    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      assign guard_old[k][2 * GROUPS + u] = bench.dut.g_tile[k].u_tile.g_unit[u].u_position.u_age.old;
    end
    assign guard_old[k][2 * GROUPS + UNITS] = bench.dut.g_tile[k].u_tile.u_tree.u_age.old;
    assign guard_old[k][2 * GROUPS + UNITS + 1] = bench.dut.g_tile[k].u_tile.u_unit_age.old;
    assign high[k][FIFOS - 1] = guard_old[k] != '0;
    assign skid_count[k] = 5'(bench.dut.g_tile[k].u_tile.u_input.skid_count);
  end

  // Delay of the stall loop. An episode runs while one FIFO stays at or above
  // its mark, and the broadcast is held from the cycle after the last launch
  // inside it. An episode that ends before the hold gives only a lower bound.
  longint cycle = 0;
  bit     active [TILES][FIFOS];
  longint start [TILES][FIFOS];
  longint last_launch [TILES][FIFOS];
  int     longest [4];
  int     episodes [4];
  int     held_running [4];

  function automatic int kind_of(input int fifo);
    return fifo == 0 ? 0 : (fifo == FIFOS - 1 ? 3 : (fifo <= GROUPS ? 1 : 2));
  endfunction

  task automatic close(input int k, input int fifo, input bit held);
    int delay;
    int kind;
    kind = kind_of(fifo);
    delay = last_launch[k][fifo] < 0 ? 0 : int'(last_launch[k][fifo] - start[k][fifo] + 1);
    episodes[kind]++;
    if (held && delay > 0) held_running[kind]++;
    if (delay > longest[kind]) longest[kind] = delay;
    active[k][fifo] = 1'b0;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    for (int k = 0; k < TILES; k++) begin
      if (tile_reset_n[k] === 1'b1 && int'(skid_count[k]) > skid_peak) skid_peak = int'(skid_count[k]);
      for (int fifo = 0; fifo < FIFOS; fifo++) begin
        if (tile_reset_n[k] !== 1'b1 || source_reset_n !== 1'b1) begin
          active[k][fifo] = 1'b0;
        end else if (high[k][fifo]) begin
          if (!active[k][fifo]) begin
            active[k][fifo] = 1'b1;
            start[k][fifo] = cycle;
            last_launch[k][fifo] = -1;
          end
          if (launch) last_launch[k][fifo] = cycle;
        end else if (active[k][fifo]) begin
          close(k, fifo, last_launch[k][fifo] < cycle - 1);
        end
      end
    end
  end

  // Bench-side fault: the source sees the collector's stall some cycles
  // late. The skid FIFO then overflows, so the design's own assertions are
  // switched off to let the run reach its figure.
  int stall_delay = 0;
  logic [15:0] stall_history = '0;

  always @(posedge clk_core) stall_history <= {stall_history[14:0], bench.dut.u_stall.relay_stall};

  initial begin
    void'($value$plusargs("stall_delay=%d", stall_delay));
    if (stall_delay > 0) begin
      $display("stall_delay: the source sees the stall %0d cycles late", stall_delay);
      $assertoff;
      force bench.dut.stall = stall_history[stall_delay];
    end
  end

  final begin
    string names [4];
    int figure;
    names = '{"skid FIFO", "flag FIFOs", "seed FIFOs", "age guards"};
    figure = 0;
    for (int k = 0; k < TILES; k++) begin
      for (int fifo = 0; fifo < FIFOS; fifo++) begin
        if (active[k][fifo]) close(k, fifo, last_launch[k][fifo] < cycle);
      end
    end
    for (int kind = 0; kind < 4; kind++) begin
      $display("stall from the %s: %0d episodes, %0d held a running broadcast, longest %0d cycles to the hold",
               names[kind], episodes[kind], held_running[kind], longest[kind]);
      if (longest[kind] > figure) figure = longest[kind];
    end
    $display("skid FIFO peak %0d of %0d entries", skid_peak, SKID_DEPTH);
    $display("FIGURE stall_hold_cycles %0d", figure);
  end

endmodule
