`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SXT_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int PERIOD_NS = 10;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 65536;
  localparam int CORE = 0;
  localparam int FABRIC = 1;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode, every other input held
`ifdef SXT_TOP
  sxt_top dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .in_valid     (1'b0),
    .in_ready     (),
    .in_data      (64'd0),
    .out_valid    (),
    .out_ready    (1'b0),
    .out_data     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  sxt_tile dut (
    .clk_core    (clk_core),
    .rst_n       (1'b1),
    .tile_id     (3'd0),
    .bcast_valid (1'b0),
    .bcast_kind  (2'd0),
    .bcast_code  (5'd0),
    .stall_req   (),
    .cfg_valid   (1'b0),
    .cfg_all     (1'b0),
    .cfg_tile    (3'd0),
    .cfg_kind    (3'd0),
    .cfg_addr    (9'd0),
    .cfg_data    (60'd0),
    .cfg_ack     (),
    .rec_valid   (),
    .rec_ready   (1'b0),
    .rec_data    (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  int domain [CHAINS];
  int length [CHAINS];
  int scan_flops;
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES + 1];
  int cycles [CHAINS];

  task automatic read_chains();
    string path;
    int file;
    int count;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    if ($fscanf(file, "%d", count) != 1 || count != CHAINS) begin
      $fatal(1, "%s gives %0d chains, the netlist has %0d", path, count, CHAINS);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if ($fscanf(file, "%d %d", domain[k], length[k]) != 2
          || domain[k] < CORE || domain[k] > FABRIC || length[k] < 0) begin
        $fatal(1, "%s: chain %0d unreadable", path, k);
      end
    end
    if ($fscanf(file, "%d", scan_flops) != 1) begin
      $fatal(1, "%s: scan flop count unreadable", path);
    end
    $fclose(file);
  endtask

  // One bit a cycle into every chain of the domain, with only its clock
  // running. scan_out is sampled before each rising edge and once after the
  // last, so seen[t] follows edge t-1 and a chain of n stages gives
  // seen[t] = sent[t-n], inverted when n is odd.
  task automatic shift(input int clock, input int count);
    if (count > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles, at most %0d", count, MAX_CYCLES);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (domain[k] == clock) begin
        cycles[k] = count;
      end
    end
    for (int t = 0; t <= count; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (domain[k] == clock && t < count) begin
          scan_in[k] = 1'($urandom);
          sent[k][t] = scan_in[k];
        end
      end
      #(PERIOD_NS / 2 - 1);
      for (int k = 0; k < CHAINS; k++) begin
        if (domain[k] == clock) begin
          seen[k][t] = scan_out[k];
        end
      end
      #1;
      if (t < count) begin
        if (clock == CORE) begin
          clk_core = 1'b1;
        end else begin
          clk_fabric = 1'b1;
        end
        #(PERIOD_NS / 2);
        clk_core = 1'b0;
        clk_fabric = 1'b0;
      end
    end
  endtask

  function automatic int mismatches(input int k, input int delay, input bit invert);
    int count = 0;
    for (int t = delay; t <= cycles[k] && t - delay < cycles[k]; t++) begin
      count += int'(seen[k][t] != (sent[k][t - delay] ^ invert));
    end
    return count;
  endfunction

  function automatic bit follows(input int k, input int delay, input bit invert);
    for (int t = delay; t <= cycles[k] && t - delay < cycles[k]; t++) begin
      if (seen[k][t] != (sent[k][t - delay] ^ invert)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // shortest delay and inversion that scan_out follows, -1 if none
  function automatic int seen_delay(input int k, output bit invert);
    for (int delay = 0; delay <= cycles[k] - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (follows(k, delay, 1'(polarity))) begin
          invert = 1'(polarity);
          return delay;
        end
      end
    end
    invert = 1'b0;
    return -1;
  endfunction

  function automatic string sense(input bit invert);
    return invert ? "inverting" : "non-inverting";
  endfunction

  initial begin : check
    automatic int seed = 1;
    automatic int on_chains = 0;
    automatic string clock_name [2] = '{"clk_core", "clk_fabric"};

    read_chains();
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // each domain shifts alone, so a flop on the other clock breaks its chain
    for (int clock = CORE; clock <= FABRIC; clock++) begin
      automatic int longest = -1;
      for (int k = 0; k < CHAINS; k++) begin
        if (domain[k] == clock && length[k] > longest) begin
          longest = length[k];
        end
      end
      if (longest >= 0) begin
        shift(clock, 2 * longest + MARGIN);
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      automatic bit invert = 1'(length[k] % 2);
      automatic int errors = mismatches(k, length[k], invert);
      automatic int compared = cycles[k] - length[k] + 1;
      automatic bit seen_invert = invert;
      automatic int delay = length[k];
      if (errors != 0) begin
        delay = seen_delay(k, seen_invert);
      end
      if (delay >= 0) begin
        on_chains += delay;
      end
      if (errors == 0 && compared >= MARGIN) begin
        $display("chain %0d %s PASS length %0d %s, %0d bits compared", k,
                 clock_name[domain[k]], length[k], sense(invert), compared);
      end else if (delay < 0) begin
        $display("chain %0d %s FAIL expected length %0d %s, scan_out follows no delayed copy of scan_in (%0d of %0d bits differ)",
                 k, clock_name[domain[k]], length[k], sense(invert), errors, compared);
      end else begin
        $display("chain %0d %s FAIL expected length %0d %s, seen length %0d %s",
                 k, clock_name[domain[k]], length[k], sense(invert), delay, sense(seen_invert));
      end
    end

    // every scan flop on a chain
    $display("flops %s %0d scan flops in the netlist, %0d stages on the chains",
             on_chains == scan_flops ? "PASS" : "FAIL", scan_flops, on_chains);
    $finish;
  end

endmodule
