`timescale 1ns/1ps

module sxt_tile_tb;
  import sxt_pkg::*;

  localparam int OP_LIMIT = 8192;
  localparam int EXPECT_LIMIT = 8192;
  localparam logic [2:0] TILE_ID = 3'd5;

  localparam logic [7:0] OP_RESIDUES = 8'h01;
  localparam logic [7:0] OP_MARKER = 8'h02;
  localparam logic [7:0] OP_PASS_START = 8'h03;
  localparam logic [7:0] OP_CONFIG = 8'h04;
  localparam logic [7:0] OP_MODE = 8'h05;
  localparam logic [7:0] OP_DELIMITERS = 8'h06;
  localparam logic [7:0] OP_READY_HOLD = 8'h07;
  localparam logic [7:0] OP_SIZE = 8'h08;
  localparam logic [7:0] OP_GUARD = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0A;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam logic [7:0] EXPECT_RECORD = 8'h01;
  localparam logic [7:0] EXPECT_ACK = 8'h03;
  localparam logic [7:0] EXPECT_RESET = 8'h04;

  // A residue sent into an empty skid FIFO is the array's newest 4 cycles
  // later, stall_req may follow the guard by 3 more, and the bench samples
  // the port one cycle after that.
  localparam int GUARD_LATENCY = 8;

  // clock and reset
  localparam real PERIOD_NS = 0.943;
  real period_ns;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // tile under test
  logic        bcast_valid;
  logic [1:0]  bcast_kind;
  logic [4:0]  bcast_code;
  logic        stall_req;
  logic        cfg_valid;
  logic        cfg_all;
  logic [2:0]  cfg_tile;
  logic [2:0]  cfg_kind;
  logic [8:0]  cfg_addr;
  logic [59:0] cfg_data;
  logic        cfg_ack;
  logic        rec_valid;
  logic        rec_ready;
  logic [63:0] rec_data;
  logic [7:0]  scan_out;

  sxt_tile dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .tile_id(TILE_ID),
    .bcast_valid(bcast_valid),
    .bcast_kind(bcast_kind),
    .bcast_code(bcast_code),
    .stall_req(stall_req),
    .cfg_valid(cfg_valid),
    .cfg_all(cfg_all),
    .cfg_tile(cfg_tile),
    .cfg_kind(cfg_kind),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_ack(cfg_ack),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // cases
  string test_name;
  bit verbose;
  logic [95:0] ops [0:OP_LIMIT-1];
  logic [71:0] expected [0:EXPECT_LIMIT-1];
  bit seen [0:EXPECT_LIMIT-1];
  int op_count;
  int expect_count;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 0.99 * PERIOD_NS || period_ns > 1.01 * PERIOD_NS)) begin
      $display("this bench runs clk_core at %0.3f ns, not %0.3f ns", PERIOD_NS, period_ns);
      $display("BENCH FAIL");
      $finish;
    end
    for (int i = 0; i < OP_LIMIT; i++) ops[i] = '1;
    for (int i = 0; i < EXPECT_LIMIT; i++) expected[i] = '1;
    $readmemh({"tests/cases/tile_", test_name, "_ops.hex"}, ops);
    $readmemh({"tests/cases/tile_", test_name, "_expect.hex"}, expected);
    op_count = 0;
    while (op_count < OP_LIMIT && ops[op_count] !== '1) op_count++;
    expect_count = 0;
    while (expect_count < EXPECT_LIMIT && expected[expect_count] !== '1) expect_count++;
    if (op_count == 0 || ops[op_count - 1][95:88] != OP_END) begin
      $display("cases of test %s not read", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if (ops[0][95:88] != OP_SIZE || ops[0][15:0] != 16'(ELEMENTS)) begin
      $display("cases of test %s are not for ELEMENTS = %0d; regenerate them with model/make_cases.py",
               test_name, ELEMENTS);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // driver and checker state
  int cycle;
  int errors;
  int op_index;
  int op_left;
  logic [59:0] op_codes;
  bit waiting_ack;
  bit symbol_sent;
  int gap_percent;
  int ready_percent;
  logic [4:0] stall_history;
  int stall_cycles;
  int progress_cycle;

  int epoch_start;
  int epoch_end;
  int epoch_found;
  int epoch_first_cycle;
  int epoch_last_cycle;
  int epochs_done;
  int records_seen;
  int widest_span;
  int record_cycles [$];
  int fewest_parallel;
  int hold_until;

  logic held_valid;
  logic [63:0] held_data;
  logic ack_before;

  // age guard check
  int position;
  bit guard_armed;
  int guard_position;
  int guard_keep;
  int guard_sent;
  bit guard_tripped;
  int guard_checks;

  // reset in mid-run
  bit running;
  int reset_wait;
  int reset_length;
  int reset_left;
  int resets_done;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  task automatic open_epoch();
    epoch_start = epoch_end + 1;
    epoch_end = epoch_start;
    while (epoch_end < expect_count && expected[epoch_end][71:64] != EXPECT_ACK
           && expected[epoch_end][71:64] != EXPECT_RESET) epoch_end++;
    epoch_found = 0;
    record_cycles.delete();
    epoch_first_cycle = -1;
    epoch_last_cycle = -1;
  endtask

  task automatic take_record(input logic [63:0] data);
    bit matched;
    matched = 1'b0;
    for (int i = epoch_start; i < epoch_end && !matched; i++) begin
      if (!seen[i] && expected[i][63:0] == data) begin
        seen[i] = 1'b1;
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("unexpected record %h (tile %0d qstart %0d length %0d score %0d dbpos %0d)",
                     data, data[61:59], data[58:51], data[50:42], data[41:30], data[29:0]));
    end else begin
      epoch_found++;
      records_seen++;
      if (verbose) $display("cycle %0d record %0d of drain %0d: %h", cycle, epoch_found, epochs_done, data);
      record_cycles.push_back(cycle);
      if (epoch_first_cycle < 0) epoch_first_cycle = cycle;
      epoch_last_cycle = cycle;
    end
  endtask

  // every record of the drain took the same extension time, so its
  // extension ran in the interval before it, and the widest overlap of
  // those intervals is the number of units that worked at once
  task automatic check_parallel(input int duration);
    int most;
    int count;
    most = 0;
    foreach (record_cycles[i]) begin
      count = 0;
      foreach (record_cycles[j]) begin
        if (record_cycles[j] - duration + 8 <= record_cycles[i] - 8 && record_cycles[i] - 8 <= record_cycles[j] - 8) count++;
      end
      if (count > most) most = count;
    end
    if (most < fewest_parallel) fewest_parallel = most;
    if (test_name == "units" && most < UNITS) begin
      fail($sformatf("at most %0d of %0d extension units worked at once", most, UNITS));
    end
  endtask

  task automatic finish_run();
    if (epoch_start < expect_count) fail("run ended with a drain outstanding");
    $display("test %s: %0d records, %0d drains, %0d resets, %0d stall cycles, widest record span %0d cycles",
             test_name, records_seen, epochs_done, resets_done, stall_cycles, widest_span);
    if (guard_checks > 0) $display("age guard trips checked: %0d", guard_checks);
    if (guard_armed) fail("run ended during an age guard check");
    if (fewest_parallel <= UNITS) $display("units working at once: at least %0d", fewest_parallel);
    if (test_name == "dense" && stall_cycles == 0) fail("stall_req never rose under the dense load");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    bcast_valid = 1'b0;
    bcast_kind = 2'd0;
    bcast_code = 5'd0;
    cfg_valid = 1'b0;
    cfg_all = 1'b0;
    cfg_tile = 3'd0;
    cfg_kind = 3'd0;
    cfg_addr = 9'd0;
    cfg_data = '0;
    rec_ready = 1'b0;
    running = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_n <= 1'b1;
  end

  // starts a reset that the case asks for in mid-run
  task automatic assert_reset();
    rst_n <= 1'b0;
    reset_left = reset_length;
    if (epoch_end >= expect_count || expected[epoch_end][71:64] != EXPECT_RESET) begin
      fail("reset where the case expects none");
    end
    open_epoch();
    resets_done++;
    held_valid = 1'b0;
    stall_history = '0;
    position = 0;
  endtask

  always @(posedge clk_core) begin
    if (!running && !rst_n) begin
      cycle = 0;
      errors = 0;
      op_index = 0;
      op_left = 0;
      waiting_ack = 1'b0;
      gap_percent = 0;
      ready_percent = 100;
      stall_history = '0;
      stall_cycles = 0;
      progress_cycle = 0;
      epoch_end = -1;
      epochs_done = 0;
      records_seen = 0;
      widest_span = 0;
      fewest_parallel = UNITS + 1;
      hold_until = 0;
      held_valid = 1'b0;
      ack_before = 1'b0;
      position = 0;
      guard_armed = 1'b0;
      guard_checks = 0;
      reset_wait = 0;
      reset_left = 0;
      resets_done = 0;
      for (int i = 0; i < EXPECT_LIMIT; i++) seen[i] = 1'b0;
      open_epoch();
    end else begin
      running = 1'b1;

      // outputs of this cycle
      if (stall_req === 1'b1) stall_cycles++;
      if (held_valid && (rec_valid !== 1'b1 || rec_data !== held_data)) begin
        fail("rec_valid or rec_data changed before rec_ready");
      end
      held_valid = rec_valid && !rec_ready && rst_n;
      held_data = rec_data;
      if (rec_valid === 1'b1 && rec_ready) begin
        take_record(rec_data);
        progress_cycle = cycle;
      end
      if (cfg_ack === 1'b1) begin
        if (ack_before) fail("cfg_ack longer than one cycle");
        if (!waiting_ack) begin
          fail("cfg_ack with no drain marker outstanding");
        end else begin
          if (epoch_found != epoch_end - epoch_start) begin
            fail($sformatf("cfg_ack with %0d of %0d records of the drain received",
                           epoch_found, epoch_end - epoch_start));
          end
          if (epoch_last_cycle >= 0 && epoch_last_cycle - epoch_first_cycle > widest_span) begin
            widest_span = epoch_last_cycle - epoch_first_cycle;
          end
          if (expected[epoch_end][15:0] != 0) check_parallel(int'(expected[epoch_end][15:0]));
          epochs_done++;
          waiting_ack = 1'b0;
          progress_cycle = cycle;
          open_epoch();
        end
      end
      ack_before = cfg_ack === 1'b1;

      // stall_req is low until the residue that takes the newest word to the
      // oldest waiting seed's leftmost word plus 120 is sent, rises within the
      // latency after it, and stays high while that seed waits
      if (guard_armed) begin
        if (guard_sent < 0 || cycle <= guard_sent) begin
          if (stall_req !== 1'b0) begin
            fail($sformatf("stall_req before the age guard's condition (position %0d of %0d sent)",
                           position, guard_position));
            guard_armed = 1'b0;
          end
        end else if (!guard_tripped) begin
          if (stall_req === 1'b1) begin
            guard_tripped = 1'b1;
            guard_checks++;
            if (verbose) $display("cycle %0d: age guard tripped %0d cycles after its condition", cycle, cycle - guard_sent);
            if (cycle >= hold_until) fail("age guard case: the record hold ended before the trip");
          end else if (cycle > guard_sent + GUARD_LATENCY) begin
            fail($sformatf("stall_req not raised %0d cycles after the age guard's condition", GUARD_LATENCY));
            guard_armed = 1'b0;
          end
        end else if (cycle <= hold_until + guard_keep) begin
          if (stall_req !== 1'b1) begin
            fail($sformatf("stall_req fell %0d cycles after the record hold, with a seed past the guard waiting",
                           cycle - hold_until));
            guard_armed = 1'b0;
          end
        end else begin
          guard_armed = 1'b0;
        end
      end

      if (cycle - progress_cycle > 100000) begin
        fail("no progress for 100000 cycles");
        finish_run();
      end

      // inputs of the next cycle; the source honours the stall from the
      // fifth cycle after stall_req rises
      stall_history = {stall_history[3:0], stall_req === 1'b1};
      bcast_valid <= 1'b0;
      bcast_kind <= 2'($urandom);
      bcast_code <= 5'($urandom);
      cfg_valid <= 1'b0;
      cfg_data <= {$urandom, $urandom};
      cfg_addr <= 9'($urandom);
      rec_ready <= cycle >= hold_until && ($urandom % 100) < ready_percent;
      symbol_sent = 1'b0;

      // a reset asked for by the case, with the next op in the first cycle
      // after it ends
      if (reset_wait > 0) begin
        reset_wait--;
        if (reset_wait == 0) assert_reset();
        symbol_sent = 1'b1;
      end else if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n <= 1'b1;
          progress_cycle = cycle;
        end else begin
          symbol_sent = 1'b1;
        end
      end

      while (!symbol_sent && !waiting_ack && op_index < op_count) begin
        case (ops[op_index][95:88])
          OP_RESIDUES, OP_DELIMITERS: begin
            if (op_left == 0) begin
              if (ops[op_index][95:88] == OP_RESIDUES) begin
                op_left = int'(ops[op_index][63:60]);
                op_codes = ops[op_index][59:0];
              end else begin
                op_left = int'(ops[op_index][15:0]);
                op_codes = {12{ops[op_index][20:16]}};
              end
            end
            if (stall_history[4] || ($urandom % 100) < gap_percent) begin
              symbol_sent = 1'b1;
            end else begin
              bcast_valid <= 1'b1;
              bcast_kind <= BCAST_RESIDUE;
              bcast_code <= op_codes[4:0];
              if (guard_armed && position == guard_position) guard_sent = cycle;
              position++;
              if (ops[op_index][95:88] == OP_RESIDUES) op_codes = op_codes >> 5;
              op_left--;
              symbol_sent = 1'b1;
              progress_cycle = cycle;
              if (op_left == 0) op_index++;
            end
          end
          OP_MARKER, OP_PASS_START: begin
            symbol_sent = 1'b1;
            if (!stall_history[4]) begin
              bcast_valid <= 1'b1;
              bcast_kind <= (ops[op_index][95:88] == OP_MARKER) ? BCAST_MARKER : BCAST_PASS_START;
              waiting_ack = ops[op_index][95:88] == OP_MARKER;
              if (ops[op_index][95:88] == OP_PASS_START) position = 0;
              op_index++;
            end
          end
          OP_CONFIG: begin
            cfg_valid <= 1'b1;
            cfg_data <= ops[op_index][59:0];
            cfg_addr <= ops[op_index][68:60];
            cfg_kind <= ops[op_index][71:69];
            cfg_all <= ops[op_index][72];
            cfg_tile <= ops[op_index][75:73];
            symbol_sent = 1'b1;
            op_index++;
          end
          OP_READY_HOLD: begin
            hold_until = cycle + int'(ops[op_index][31:0]);
            op_index++;
          end
          OP_SIZE: op_index++;
          OP_GUARD: begin
            guard_armed = 1'b1;
            guard_position = int'(ops[op_index][29:0]);
            guard_keep = int'(ops[op_index][47:32]);
            guard_sent = -1;
            guard_tripped = 1'b0;
            op_index++;
          end
          OP_RESET: begin
            reset_wait = int'(ops[op_index][15:0]);
            reset_length = int'(ops[op_index][31:16]);
            if (reset_wait == 0) assert_reset();
            symbol_sent = 1'b1;
            op_index++;
          end
          OP_MODE: begin
            gap_percent = int'(ops[op_index][7:0]);
            ready_percent = int'(ops[op_index][15:8]);
            op_index++;
          end
          OP_END: begin
            symbol_sent = 1'b1;
            finish_run();
          end
          default: begin
            fail($sformatf("unknown op %h", ops[op_index]));
            op_index++;
          end
        endcase
      end
      cycle++;
    end
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 1.0e6);
    fail("watchdog");
    finish_run();
  end

endmodule
