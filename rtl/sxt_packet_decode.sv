module sxt_packet_decode
  import sxt_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_ready,

  output logic        entry_valid,
  output logic [1:0]  entry_kind,
  output logic [59:0] entry_data,
  input  logic        entry_ready,
  input  logic        flush_done,
  input  logic        flush_marker,

  output logic        cfg_valid,
  output logic        cfg_all,
  output logic [2:0]  cfg_tile,
  output logic [2:0]  cfg_kind,
  output logic [8:0]  cfg_addr,
  output logic [59:0] cfg_data,

  input  logic [7:0]  tile_ack,
  input  logic        drained,
  output logic        pass_end_req
);

  // hold residues and the next packet for a while after a cfg write or a pass
  // end request, so no residue overtakes a write on the longer cfg path and the
  // next drain check already sees the pass end word in the packer (3 cycles
  // there and 3 for its empty flag to return)
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [1:0] {
    STATE_DECODE,
    STATE_FLUSH,
    STATE_FLUSH_WAIT,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic        pass_open;
  logic [3:0]  settle;
  logic [7:0]  ack_seen;
  logic        marker_sent;

  logic [3:0]  header_type;
  logic        header_all;
  logic [2:0]  header_tile;
  logic [19:0] header_fields;

  logic        packet_open;
  logic        packet_query;
  logic [9:0]  beats_left;
  logic [4:0]  query_beat;
  logic [7:0]  element_base;
  logic [8:0]  query_length;
  logic [9:0]  profile_position;
  logic        profile_high;

  logic [3:0]  tag;
  logic        is_residue;
  logic        is_header;
  logic        is_body;
  logic        known_type;
  logic        take_word;
  logic        take_body;
  logic        drain_done;
  logic        apply;
  logic        issue_cfg;
  logic [2:0]  issue_kind;
  logic [8:0]  issue_addr;
  logic [59:0] issue_data;
  logic [59:0] query_codes;

  assign tag = word_data[63:60];
  assign is_residue = (tag == TAG_RESIDUES);
  assign is_header = (tag == TAG_HEADER);
  assign is_body = (tag == TAG_BODY);
  assign known_type = (word_data[59:56] >= PACKET_QUERY) && (word_data[59:56] <= PACKET_PASS_END);

  // ingress words
  always_comb begin
    word_ready = 1'b0;
    if (state == STATE_DECODE && word_valid) begin
      if (is_residue && pass_open) begin
        word_ready = (settle == 4'd0) && entry_ready;
      end else begin
        word_ready = 1'b1;
      end
    end
  end

  assign take_word = word_valid && word_ready;
  assign take_body = take_word && is_body && packet_open;

  // packet application
  // the ack path is one register longer than the path of the drained flag, so
  // once every ack is in, drained shows the chain after the last record of
  // each tile has entered it
  assign drain_done = (!marker_sent || (&ack_seen)) && (settle == 4'd0) && drained;
  assign apply = (state == STATE_DRAIN) && drain_done
                 && ((header_type != PACKET_PASS_START) || entry_ready);

  // source entries
  always_comb begin
    entry_valid = 1'b0;
    entry_kind = BCAST_RESIDUE;
    entry_data = word_data[59:0];
    if (state == STATE_DECODE) begin
      entry_valid = word_valid && is_residue && pass_open && (settle == 4'd0);
    end else if (state == STATE_FLUSH) begin
      entry_valid = 1'b1;
      entry_kind = BCAST_MARKER;
    end else if (state == STATE_DRAIN) begin
      entry_valid = drain_done && (header_type == PACKET_PASS_START);
      entry_kind = BCAST_PASS_START;
    end
  end

  // query beat slots at or beyond the length carry padding
  always_comb begin
    for (int j = 0; j < RESIDUES_PER_WORD; j++) begin
      if (({1'b0, element_base} + 9'(j)) < query_length) begin
        query_codes[5 * j +: 5] = word_data[5 * j +: 5];
      end else begin
        query_codes[5 * j +: 5] = CODE_PAD;
      end
    end
  end

  // cfg writes
  always_comb begin
    issue_cfg = 1'b0;
    issue_kind = CFG_QUERY;
    issue_addr = '0;
    issue_data = '0;
    if (apply && header_type == PACKET_QUERY) begin
      issue_cfg = 1'b1;
      issue_kind = CFG_QUERY_LENGTH;
      issue_addr = header_fields[19:11];
    end else if (apply && header_type == PACKET_THRESHOLDS) begin
      issue_cfg = 1'b1;
      issue_kind = CFG_THRESHOLDS;
      issue_data = {40'd0, header_fields};
    end else if (take_body && packet_query) begin
      issue_cfg = 1'b1;
      issue_kind = CFG_QUERY;
      issue_addr = {4'd0, query_beat};
      issue_data = query_codes;
    end else if (take_body) begin
      issue_cfg = (profile_position[9:8] == 2'd0);
      issue_kind = profile_high ? CFG_PROFILE_HIGH : CFG_PROFILE_LOW;
      issue_addr = profile_position[8:0];
      issue_data = word_data[59:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue_cfg;
    end
  end

  always_ff @(posedge clk_core) begin
    cfg_all <= header_all;
    cfg_tile <= header_tile;
    cfg_kind <= issue_kind;
    cfg_addr <= issue_addr;
    cfg_data <= issue_data;
  end

  // control
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      state <= STATE_DECODE;
      pass_open <= 1'b0;
      packet_open <= 1'b0;
      marker_sent <= 1'b0;
      ack_seen <= '0;
      settle <= '0;
      pass_end_req <= 1'b0;
    end else begin
      pass_end_req <= apply && (header_type == PACKET_PASS_END);
      ack_seen <= ack_seen | tile_ack;

      if (issue_cfg || (apply && header_type == PACKET_PASS_END)) begin
        settle <= 4'(SETTLE_CYCLES);
      end else if (settle != 4'd0) begin
        settle <= settle - 4'd1;
      end

      if (state == STATE_DECODE && word_valid && (is_residue || is_header)) begin
        packet_open <= 1'b0;
      end else if (take_body && beats_left == 10'd1) begin
        packet_open <= 1'b0;
      end else if (apply && header_type == PACKET_QUERY) begin
        packet_open <= 1'b1;
      end else if (apply && header_type == PACKET_PROFILE) begin
        packet_open <= (header_fields[11:3] != 9'd0);
      end

      case (state)
        STATE_DECODE: begin
          if (take_word && is_header && known_type) begin
            state <= STATE_FLUSH;
            if (word_data[59:56] == PACKET_PASS_END) begin
              pass_open <= 1'b0;
            end
          end
        end
        STATE_FLUSH: begin
          if (entry_ready) begin
            ack_seen <= '0;
            state <= STATE_FLUSH_WAIT;
          end
        end
        STATE_FLUSH_WAIT: begin
          if (flush_done) begin
            marker_sent <= flush_marker;
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (apply) begin
            state <= STATE_DECODE;
            if (header_type == PACKET_PASS_START) begin
              pass_open <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // packet fields and beat counters
  always_ff @(posedge clk_core) begin
    if (take_word && is_header) begin
      header_type <= word_data[59:56];
      header_all <= word_data[55];
      header_tile <= word_data[54:52];
      header_fields <= word_data[51:32];
    end

    if (apply && header_type == PACKET_QUERY) begin
      packet_query <= 1'b1;
      beats_left <= 10'(QUERY_BEATS);
      query_beat <= '0;
      element_base <= '0;
      query_length <= header_fields[19:11];
    end else if (apply && header_type == PACKET_PROFILE) begin
      packet_query <= 1'b0;
      beats_left <= {header_fields[11:3], 1'b0};
      profile_position <= {2'd0, header_fields[19:12]};
      profile_high <= 1'b0;
    end else if (take_body) begin
      beats_left <= beats_left - 10'd1;
      query_beat <= query_beat + 5'd1;
      element_base <= element_base + 8'(RESIDUES_PER_WORD);
      profile_high <= !profile_high;
      if (profile_high) begin
        profile_position <= profile_position + 10'd1;
      end
    end
  end

endmodule
