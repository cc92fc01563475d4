`timescale 1ns/1ps

module sxt_extend_tb;
  import sxt_pkg::*;

  localparam int EVENT_LIMIT = 65536;
  localparam int SEED_LIMIT = 8192;
  localparam int CLASSES = 9;

  localparam logic [3:0] EV_DB = 4'd1;
  localparam logic [3:0] EV_PROFILE = 4'd2;
  localparam logic [3:0] EV_CONFIG = 4'd3;
  localparam logic [3:0] EV_SEED = 4'd4;
  localparam logic [3:0] EV_RECORD_READY = 4'd5;
  localparam logic [3:0] EV_RESTART = 4'd6;
  localparam logic [3:0] EV_END = 4'd15;

  // clock and reset
  localparam real PERIOD_NS = 0.943;
  real period_ns;
  logic clk_core = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    forever #(PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  // unit under test
  logic                      db_valid;
  logic [CODE_BITS-1:0]      db_code;
  logic [WORD_BITS-1:0]      db_word;
  logic [SLOT_BITS-1:0]      db_slot;
  logic                      prof_we;
  logic                      prof_high;
  logic [QPOS_BITS-1:0]      prof_addr;
  logic [59:0]               prof_data;
  logic [QLEN_BITS-1:0]      query_length;
  logic [XDROP_BITS-1:0]     xdrop;
  logic [THRESHOLD_BITS-1:0] threshold;
  logic                      seed_valid;
  logic                      seed_ready;
  logic [QPOS_BITS-1:0]      seed_qpos;
  logic [WORD_BITS-1:0]      seed_word;
  logic [SLOT_BITS-1:0]      seed_slot;
  logic                      busy;
  logic [WORD_BITS-1:0]      busy_word;
  logic                      rec_valid;
  logic                      rec_ready;
  logic [QPOS_BITS-1:0]      rec_qstart;
  logic [QLEN_BITS-1:0]      rec_length;
  logic [THRESHOLD_BITS-1:0] rec_score;
  logic [WORD_BITS-1:0]      rec_word;
  logic [SLOT_BITS-1:0]      rec_slot;

  sxt_extend dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .db_valid(db_valid),
    .db_code(db_code),
    .db_word(db_word),
    .db_slot(db_slot),
    .prof_we(prof_we),
    .prof_high(prof_high),
    .prof_addr(prof_addr),
    .prof_data(prof_data),
    .query_length(query_length),
    .xdrop(xdrop),
    .threshold(threshold),
    .seed_valid(seed_valid),
    .seed_ready(seed_ready),
    .seed_qpos(seed_qpos),
    .seed_word(seed_word),
    .seed_slot(seed_slot),
    .busy(busy),
    .busy_word(busy_word),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_qstart(rec_qstart),
    .rec_length(rec_length),
    .rec_score(rec_score),
    .rec_word(rec_word),
    .rec_slot(rec_slot)
  );

  // stimulus and expected seeds
  logic [103:0] events [0:EVENT_LIMIT-1];
  logic [159:0] expected [0:SEED_LIMIT-1];
  int event_count;
  int seed_count;

  string class_name [CLASSES] = '{"random", "blosum", "xdrop", "query_end",
                                  "db_zero", "delimiter", "long", "record_hold",
                                  "unimproved"};
  int class_seeds [CLASSES];
  int class_records [CLASSES];
  int class_errors [CLASSES];

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 0.99 * PERIOD_NS || period_ns > 1.01 * PERIOD_NS)) begin
      $display("LATENCY FAIL this bench runs clk_core at %0.3f ns, not %0.3f ns", PERIOD_NS, period_ns);
      $finish;
    end
    for (int i = 0; i < EVENT_LIMIT; i++) events[i] = '1;
    for (int i = 0; i < SEED_LIMIT; i++) expected[i] = '1;
    $readmemh("tests/cases/extend_events.hex", events);
    $readmemh("tests/cases/extend_expect.hex", expected);
    event_count = 0;
    while (event_count < EVENT_LIMIT && events[event_count] !== '1) event_count++;
    seed_count = 0;
    while (seed_count < SEED_LIMIT && expected[seed_count] !== '1) seed_count++;
    if (event_count == 0 || seed_count == 0) begin
      $display("LATENCY FAIL cases not read (%0d events, %0d seeds)", event_count, seed_count);
      $finish;
    end
  end

  // driver and checker state
  int cycle;
  int next_event;
  int chunk_left;
  logic [59:0] chunk_codes;
  int position;
  int errors;

  typedef enum logic [1:0] {IDLE, EXTENDING, HOLDING} unit_state_t;
  unit_state_t state;
  int seed_index;
  int accept_cycle;
  int duration;
  logic [159:0] current;

  function automatic logic [27:0] event_cycle(int index);
    return events[index][103:76];
  endfunction

  task automatic fail(input string message);
    int klass;
    klass = (seed_index < seed_count) ? int'(expected[seed_index][79:76]) : 0;
    if (klass >= CLASSES) klass = 0;
    errors++;
    class_errors[klass]++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d seed %0d (%s): %s", cycle, seed_index, class_name[klass], message);
    end
  endtask

  task automatic check_record(input logic [159:0] entry);
    if (rec_qstart !== entry[74:67] || rec_length !== entry[66:58] || rec_score !== entry[57:46]
        || rec_word !== entry[45:19] || rec_slot !== entry[18:15]) begin
      fail($sformatf("record qstart %0d length %0d score %0d at %0d.%0d, expected %0d %0d %0d at %0d.%0d",
                     rec_qstart, rec_length, rec_score, rec_word, rec_slot,
                     entry[74:67], entry[66:58], entry[57:46], entry[45:19], entry[18:15]));
    end
  endtask

  // reset, then play the events
  initial begin
    db_valid = 1'b0;
    prof_we = 1'b0;
    seed_valid = 1'b0;
    rec_ready = 1'b0;
    query_length = '0;
    xdrop = '0;
    threshold = '1;
    repeat (12) @(posedge clk_core);
    rst_n <= 1'b1;
  end

  task automatic check_busy();
    if (busy !== 1'b1) fail("busy low while the unit holds a seed");
    if (busy_word !== current[106:80]) begin
      fail($sformatf("busy_word %0d, expected %0d", busy_word, current[106:80]));
    end
  endtask

  task automatic check_idle();
    if (rec_valid !== 1'b0) fail("rec_valid while idle");
    if (cycle >= 2 && busy !== 1'b0) fail("busy while idle");
    if (cycle >= 2 && seed_ready !== 1'b1) fail("seed_ready low while idle");
    if (seed_valid && seed_ready) begin
      if (seed_index >= seed_count) begin
        fail("seed accepted beyond the case");
      end else begin
        current = expected[seed_index];
        if (cycle != int'(current[159:128])) begin
          fail($sformatf("seed accepted in cycle %0d, expected %0d", cycle, current[159:128]));
        end
        accept_cycle = cycle;
        duration = int'(current[127:112]);
        state = EXTENDING;
        class_seeds[current[79:76]]++;
      end
    end
  endtask

  always @(posedge clk_core) begin
    if (!rst_n) begin
      cycle <= 0;
      next_event <= 0;
      chunk_left <= 0;
      position <= 0;
      errors = 0;
      state = IDLE;
      seed_index = 0;
      for (int k = 0; k < CLASSES; k++) begin
        class_seeds[k] = 0;
        class_records[k] = 0;
        class_errors[k] = 0;
      end
    end else begin
      // outputs of this cycle
      case (state)
        IDLE: check_idle();
        EXTENDING: begin
          if (cycle < accept_cycle + duration) begin
            if (rec_valid !== 1'b0) fail($sformatf("rec_valid in cycle %0d of %0d", cycle - accept_cycle, duration));
            if (seed_ready !== 1'b0) fail("seed_ready while extending");
            check_busy();
          end else if (current[75]) begin
            if (rec_valid !== 1'b1) fail($sformatf("no rec_valid in cycle %0d", duration));
            if (seed_ready !== 1'b0) fail("seed_ready with a record held");
            check_busy();
            check_record(current);
            class_records[current[79:76]]++;
            state = HOLDING;
            if (rec_valid && rec_ready) begin
              state = IDLE;
              seed_index++;
            end
          end else begin
            if (rec_valid !== 1'b0) fail("rec_valid for a seed below the threshold");
            state = IDLE;
            seed_index++;
            check_idle();
          end
        end
        HOLDING: begin
          if (rec_valid !== 1'b1) fail("rec_valid dropped before rec_ready");
          if (seed_ready !== 1'b0) fail("seed_ready with a record held");
          check_busy();
          check_record(current);
          if (rec_valid && rec_ready) begin
            state = IDLE;
            seed_index++;
          end
        end
        default: state = IDLE;
      endcase

      // inputs of the next cycle
      db_valid <= 1'b0;
      db_code <= CODE_BITS'($urandom);
      db_word <= WORD_BITS'($urandom);
      db_slot <= SLOT_BITS'($urandom);
      prof_we <= 1'b0;
      prof_high <= 1'($urandom);
      prof_addr <= QPOS_BITS'($urandom);
      prof_data <= {$urandom, $urandom};
      rec_ready <= 1'b0;
      if (seed_valid && seed_ready) begin
        seed_valid <= 1'b0;
      end
      if (!seed_valid || seed_ready) begin
        seed_qpos <= QPOS_BITS'($urandom);
        seed_word <= WORD_BITS'($urandom);
        seed_slot <= SLOT_BITS'($urandom);
      end

      begin
        int index;
        int left;
        int at;
        logic [59:0] codes;
        index = next_event;
        left = chunk_left;
        codes = chunk_codes;
        at = position;
        while (index < event_count && int'(event_cycle(index)) == cycle + 1) begin
          case (events[index][75:72])
            EV_DB: begin
              left = int'(events[index][63:60]);
              codes = events[index][59:0];
            end
            EV_PROFILE: begin
              prof_we <= 1'b1;
              prof_high <= events[index][68];
              prof_addr <= events[index][67:60];
              prof_data <= events[index][59:0];
            end
            EV_CONFIG: begin
              query_length <= events[index][8:0];
              xdrop <= events[index][16:9];
              threshold <= events[index][28:17];
            end
            EV_SEED: begin
              seed_valid <= 1'b1;
              seed_qpos <= events[index][7:0];
              seed_word <= events[index][34:8];
              seed_slot <= events[index][38:35];
            end
            EV_RECORD_READY: rec_ready <= 1'b1;
            EV_RESTART: at = 0;
            EV_END: begin
              if (state != IDLE || seed_index != seed_count) begin
                fail($sformatf("case ended with %0d of %0d seeds done", seed_index, seed_count));
              end
              for (int k = 0; k < CLASSES; k++) begin
                $display("class %s: %0d seeds, %0d records, %0d errors", class_name[k],
                         class_seeds[k], class_records[k], class_errors[k]);
              end
              if (errors == 0 && seed_index == seed_count) begin
                $display("LATENCY PASS %0d seeds", seed_count);
              end else begin
                $display("LATENCY FAIL %0d errors", errors);
              end
              $finish;
            end
            default: ;
          endcase
          index++;
        end
        if (left > 0) begin
          db_valid <= 1'b1;
          db_code <= codes[4:0];
          db_word <= WORD_BITS'(at / RESIDUES_PER_WORD);
          db_slot <= SLOT_BITS'(at % RESIDUES_PER_WORD);
          codes = codes >> 5;
          left--;
          at++;
        end
        next_event <= index;
        chunk_left <= left;
        chunk_codes <= codes;
        position <= at;
      end
      cycle <= cycle + 1;
    end
  end

  // watchdog
  initial begin
    #(PERIOD_NS * 1.0e6);
    $display("LATENCY FAIL watchdog in cycle %0d", cycle);
    $finish;
  end

endmodule
