module sxt_top
  import sxt_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // resets
  logic ingress_fabric_ready;
  logic ingress_open;
  logic ingress_rst_n;
  logic fabric_reset_west_n;
  logic core_reset_west_n;
  logic fabric_reset_mid_n;
  logic core_reset_mid_n;
  logic egress_fabric_ready;
  logic egress_open;
  logic egress_rst_n;
  logic core_alive_west;
  logic core_alive_east;
  logic reset_root_n;
  logic reset_west_half_n;
  logic reset_east_half_n;
  logic reset_west_n;
  logic reset_mid_n;
  logic reset_east_n;
  logic [TILES-1:0] reset_tile_n;

  sxt_fabric_reset_control u_ingress_reset (
    .clk_fabric(clk_fabric),
    .fabric_reset_in_n(rst_fabric_n),
    .core_reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .core_alive(core_alive_west),
    .fabric_reset_n(fabric_reset_west_n),
    .core_reset_n(core_reset_west_n),
    .fabric_ready(ingress_fabric_ready),
    .port_open(ingress_open),
    .logic_rst_n(ingress_rst_n)
  );

  // the east end takes both resets from the west end's synchronizers, through
  // a mid-strip register, so that no path from a reset pin crosses the strip
  sxt_spine_data #(
    .WIDTH(2)
  ) u_fabric_reset_mid (
    .clk(clk_fabric),
    .d({fabric_reset_west_n, core_reset_west_n}),
    .q({fabric_reset_mid_n, core_reset_mid_n})
  );

  sxt_fabric_reset_control #(
    .SYNCHRONIZE(1'b0)
  ) u_egress_reset (
    .clk_fabric(clk_fabric),
    .fabric_reset_in_n(fabric_reset_mid_n),
    .core_reset_in_n(core_reset_mid_n),
    .test_mode(test_mode),
    .core_alive(core_alive_east),
    .fabric_reset_n(),
    .core_reset_n(),
    .fabric_ready(egress_fabric_ready),
    .port_open(egress_open),
    .logic_rst_n(egress_rst_n)
  );

  // egress fabric-ready level
  // synchronized into clk_core at the east end and carried west in core
  // registers of its own, because one crossing over the strip does not fit
  // the bound between the clocks
  logic egress_ready_east;
  logic egress_ready_mid;
  logic egress_ready_west;

  sxt_sync u_egress_ready_sync (
    .clk(clk_core),
    .d(egress_fabric_ready),
    .q(egress_ready_east)
  );

  sxt_spine_data u_egress_ready_mid (
    .clk(clk_core),
    .d(egress_ready_east),
    .q(egress_ready_mid)
  );

  sxt_spine_data u_egress_ready_west (
    .clk(clk_core),
    .d(egress_ready_mid),
    .q(egress_ready_west)
  );

  sxt_core_reset_control u_core_reset (
    .clk_core(clk_core),
    .rst_fabric_n(rst_fabric_n),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .ingress_ready(ingress_fabric_ready),
    .egress_ready(egress_ready_west),
    .core_rst_n(reset_root_n)
  );

  // core reset distribution
  // every core register gets the reset after the same three stages and changes
  // state in the same cycle
  sxt_spine_data u_reset_west_half (
    .clk(clk_core),
    .d(reset_root_n),
    .q(reset_west_half_n)
  );

  sxt_spine_data u_reset_east_half (
    .clk(clk_core),
    .d(reset_root_n),
    .q(reset_east_half_n)
  );

  sxt_spine_data u_reset_west (
    .clk(clk_core),
    .d(reset_west_half_n),
    .q(reset_west_n)
  );

  sxt_spine_data u_reset_mid (
    .clk(clk_core),
    .d(reset_east_half_n),
    .q(reset_mid_n)
  );

  sxt_spine_data u_reset_east (
    .clk(clk_core),
    .d(reset_east_half_n),
    .q(reset_east_n)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_reset_tile
    logic half_n;

    assign half_n = (k < TILES / 2) ? reset_west_half_n : reset_east_half_n;

    sxt_spine_data u_reset (
      .clk(clk_core),
      .d(half_n),
      .q(reset_tile_n[k])
    );
  end

  // core state for the fabric sides
  sxt_spine_data u_core_alive_west (
    .clk(clk_core),
    .d(reset_west_n),
    .q(core_alive_west)
  );

  sxt_spine_data u_core_alive_east (
    .clk(clk_core),
    .d(reset_east_n),
    .q(core_alive_east)
  );

  // ingress
  logic        ingress_write;
  logic [63:0] ingress_write_data;
  logic [3:0]  ingress_level;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_ready;

  sxt_ingress_port u_ingress_port (
    .clk_fabric(clk_fabric),
    .rst_n(ingress_rst_n),
    .port_open(ingress_open),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .word_valid(ingress_write),
    .word_data(ingress_write_data),
    .fifo_level(ingress_level)
  );

  sxt_async_fifo u_ingress_fifo (
    .wr_clk(clk_fabric),
    .wr_rst_n(ingress_rst_n),
    .scan_en(scan_en),
    .wr_valid(ingress_write),
    .wr_data(ingress_write_data),
    .wr_level(ingress_level),
    .wr_full(),
    .rd_clk(clk_core),
    .rd_rst_n(reset_west_n),
    .rd_open(1'b1),
    .rd_valid(word_valid),
    .rd_data(word_data),
    .rd_ready(word_ready)
  );

  // decoder and residue source
  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic [59:0] entry_data;
  logic        entry_ready;
  logic        flush_done;
  logic        flush_marker;
  logic        source_valid;
  logic [1:0]  source_kind;
  logic [4:0]  source_code;
  logic        stall;
  logic        decode_cfg_valid;
  logic [75:0] decode_cfg_bus;
  logic [TILES-1:0] west_ack;
  logic        drained;
  logic        pass_end_req;

  sxt_packet_decode u_decode (
    .clk_core(clk_core),
    .rst_n(reset_west_n),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(word_ready),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_data(entry_data),
    .entry_ready(entry_ready),
    .flush_done(flush_done),
    .flush_marker(flush_marker),
    .cfg_valid(decode_cfg_valid),
    .cfg_all(decode_cfg_bus[75]),
    .cfg_tile(decode_cfg_bus[74:72]),
    .cfg_kind(decode_cfg_bus[71:69]),
    .cfg_addr(decode_cfg_bus[68:60]),
    .cfg_data(decode_cfg_bus[59:0]),
    .tile_ack(west_ack),
    .drained(drained),
    .pass_end_req(pass_end_req)
  );

  sxt_residue_source u_source (
    .clk_core(clk_core),
    .rst_n(reset_west_n),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_data(entry_data),
    .entry_ready(entry_ready),
    .stall(stall),
    .flush_done(flush_done),
    .flush_marker(flush_marker),
    .bcast_valid(source_valid),
    .bcast_kind(source_kind),
    .bcast_code(source_code)
  );

  // broadcast, one spine register at mid-strip
  logic       bcast_valid;
  logic [6:0] bcast_symbol;

  sxt_spine_stage u_bcast_valid (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d(source_valid),
    .q(bcast_valid)
  );

  sxt_spine_data #(
    .WIDTH(7)
  ) u_bcast_symbol (
    .clk(clk_core),
    .d({source_kind, source_code}),
    .q(bcast_symbol)
  );

  // stall collection
  logic [TILES-1:0] tile_stall;

  sxt_stall_collect u_stall (
    .clk_core(clk_core),
    .rst_n(reset_mid_n),
    .rst_west_n(reset_west_n),
    .tile_stall(tile_stall),
    .stall(stall)
  );

  // configuration bus
  // the west tiles take the first spine stage and the east tiles the third.
  // The middle stage splits the 660 um between the other two, which missed
  // setup by 57.9 ps at SS in one cycle (run r24).
  logic        cfg_west_valid;
  logic [75:0] cfg_west_bus;
  logic        cfg_mid_valid;
  logic [75:0] cfg_mid_bus;
  logic        cfg_east_valid;
  logic [75:0] cfg_east_bus;

  sxt_spine_stage u_cfg_west_valid (
    .clk(clk_core),
    .rst_n(reset_west_n),
    .d(decode_cfg_valid),
    .q(cfg_west_valid)
  );

  sxt_spine_data #(
    .WIDTH(76)
  ) u_cfg_west_bus (
    .clk(clk_core),
    .d(decode_cfg_bus),
    .q(cfg_west_bus)
  );

  sxt_spine_stage u_cfg_mid_valid (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d(cfg_west_valid),
    .q(cfg_mid_valid)
  );

  sxt_spine_data #(
    .WIDTH(76)
  ) u_cfg_mid_bus (
    .clk(clk_core),
    .d(cfg_west_bus),
    .q(cfg_mid_bus)
  );

  sxt_spine_stage u_cfg_east_valid (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d(cfg_mid_valid),
    .q(cfg_east_valid)
  );

  sxt_spine_data #(
    .WIDTH(76)
  ) u_cfg_east_bus (
    .clk(clk_core),
    .d(cfg_mid_bus),
    .q(cfg_east_bus)
  );

  // drain acknowledgements
  logic [TILES-1:0] tile_ack;
  logic [TILES-1:0] spine_ack;
  logic [TILES-1:0] mid_ack;

  sxt_spine_stage #(
    .WIDTH(TILES)
  ) u_ack_spine (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d(tile_ack),
    .q(spine_ack)
  );

  sxt_spine_stage #(
    .WIDTH(TILES)
  ) u_ack_mid (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d(spine_ack),
    .q(mid_ack)
  );

  sxt_spine_stage #(
    .WIDTH(TILES)
  ) u_ack_west (
    .clk(clk_core),
    .rst_n(reset_west_n),
    .d(mid_ack),
    .q(west_ack)
  );

  // tiles and record chain
  logic [TILES-1:0]       rec_valid;
  logic [TILES-1:0][63:0] rec_data;
  logic [TILES-1:0]       rec_ready;
  logic [TILES:0]         chain_valid;
  logic [TILES:0][63:0]   chain_data;
  // stage 0 has no upstream
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0]         chain_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TILES-1:0]       stage_empty;
  logic [TILES:0][7:0]    scan_chain;
  logic [7:0]             scan_head;

  assign chain_valid[0] = 1'b0;
  assign chain_data[0] = '0;

  // Each core chain begins on a register of the top at the west end, which
  // hands tile 0 its inverted output, as every scan stage passes on its QN.
  // Tile 0's scan inputs are thereby launched by a register clocked with the
  // top's own, not by the port, whose 30% budget leaves the port-to-tile
  // path too little setup to carry the hold delay that the tile's first
  // scan registers ask for at FF.
  sxt_spine_data #(
    .WIDTH(8)
  ) u_scan_head (
    .clk(clk_core),
    .d(scan_in[7:0]),
    .q(scan_head)
  );

  assign scan_chain[0] = ~scan_head;

  for (genvar k = 0; k < TILES; k++) begin : g_tile
    logic        cfg_valid;
    logic [75:0] cfg_bus;

    assign cfg_valid = (k < TILES / 2) ? cfg_west_valid : cfg_east_valid;
    assign cfg_bus = (k < TILES / 2) ? cfg_west_bus : cfg_east_bus;

    sxt_tile u_tile (
      .clk_core(clk_core),
      .rst_n(reset_tile_n[k]),
      .tile_id(3'(k)),
      .bcast_valid(bcast_valid),
      .bcast_kind(bcast_symbol[6:5]),
      .bcast_code(bcast_symbol[4:0]),
      .stall_req(tile_stall[k]),
      .cfg_valid(cfg_valid),
      .cfg_all(cfg_bus[75]),
      .cfg_tile(cfg_bus[74:72]),
      .cfg_kind(cfg_bus[71:69]),
      .cfg_addr(cfg_bus[68:60]),
      .cfg_data(cfg_bus[59:0]),
      .cfg_ack(tile_ack[k]),
      .rec_valid(rec_valid[k]),
      .rec_ready(rec_ready[k]),
      .rec_data(rec_data[k]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_chain[k]),
      .scan_out(scan_chain[k + 1])
    );

    sxt_record_chain #(
      .STAGE(k)
    ) u_chain (
      .clk_core(clk_core),
      .rst_n(reset_tile_n[k]),
      .up_valid(chain_valid[k]),
      .up_data(chain_data[k]),
      .up_ready(chain_ready[k]),
      .rec_valid(rec_valid[k]),
      .rec_data(rec_data[k]),
      .rec_ready(rec_ready[k]),
      .out_valid(chain_valid[k + 1]),
      .out_data(chain_data[k + 1]),
      .out_ready(chain_ready[k + 1]),
      .empty(stage_empty[k])
    );
  end

  assign scan_out[7:0] = scan_chain[TILES];
  assign scan_out[8] = 1'b0;

  // egress
  logic        mid_pass_end;
  logic        east_pass_end;
  logic        pack_valid;
  logic [63:0] pack_data;
  logic [3:0]  egress_level;
  logic        egress_full;
  logic        pack_empty;

  sxt_spine_stage u_pass_end_mid (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d(pass_end_req),
    .q(mid_pass_end)
  );

  sxt_spine_stage u_pass_end_east (
    .clk(clk_core),
    .rst_n(reset_east_n),
    .d(mid_pass_end),
    .q(east_pass_end)
  );

  sxt_egress_pack u_pack (
    .clk_core(clk_core),
    .rst_n(reset_east_n),
    .chain_valid(chain_valid[TILES]),
    .chain_data(chain_data[TILES]),
    .chain_ready(chain_ready[TILES]),
    .pass_end_req(east_pass_end),
    .fifo_valid(pack_valid),
    .fifo_data(pack_data),
    .fifo_full(egress_full),
    .empty(pack_empty)
  );

  sxt_async_fifo u_egress_fifo (
    .wr_clk(clk_core),
    .wr_rst_n(reset_east_n),
    .scan_en(scan_en),
    .wr_valid(pack_valid),
    .wr_data(pack_data),
    .wr_level(egress_level),
    .wr_full(egress_full),
    .rd_clk(clk_fabric),
    .rd_rst_n(egress_rst_n),
    .rd_open(egress_open),
    .rd_valid(out_valid),
    .rd_data(out_data),
    .rd_ready(out_ready)
  );

  // drained flag
  // the flags of all stages are registered in the same cycle and take paths of
  // equal depth, which gives the decoder one consistent snapshot of the chain
  logic east_empty;
  logic west_empty;

  sxt_spine_stage u_empty_east (
    .clk(clk_core),
    .rst_n(reset_mid_n),
    .d((&stage_empty[TILES-1:TILES/2]) && pack_empty),
    .q(east_empty)
  );

  sxt_spine_stage u_empty_west (
    .clk(clk_core),
    .rst_n(reset_west_n),
    .d(&stage_empty[TILES/2-1:0]),
    .q(west_empty)
  );

  sxt_spine_stage u_drained (
    .clk(clk_core),
    .rst_n(reset_west_n),
    .d(east_empty && west_empty),
    .q(drained)
  );

  // reset order and stall bound
`ifndef SYNTHESIS
  // gate-level runs start from random flops, so the check waits until the
  // west reset has been seen
  logic reset_seen = 1'b0;

  always @(posedge clk_core) begin
    if (reset_west_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // egress port closed while its FIFO's write side is in reset
  egress_closed_in_reset : assert property (
    @(posedge clk_fabric) disable iff (!reset_seen) !(reset_east_n === 1'b0 && out_valid === 1'b1)
  );

  for (genvar k = 0; k < TILES; k++) begin : g_stall_check
    stall_holds_broadcast : assert property (
      @(posedge clk_core) disable iff (reset_west_n !== 1'b1 || !reset_seen) !($past(tile_stall[k], 4) && source_valid)
    );
  end
`endif

endmodule
