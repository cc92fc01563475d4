module sxt_tile_config
  import sxt_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic [2:0]                tile_id,

  input  logic                      cfg_valid,
  input  logic                      cfg_all,
  input  logic [2:0]                cfg_tile,
  input  logic [2:0]                cfg_kind,
  input  logic [8:0]                cfg_addr,
  input  logic [59:0]               cfg_data,

  output logic [QUERY_BEATS-1:0]    query_write,
  output logic [59:0]               write_data,
  output logic                      prof_we,
  output logic                      prof_high,
  output logic [QPOS_BITS-1:0]      prof_addr,

  output logic [QLEN_BITS-1:0]      query_length,
  output logic [ELEMENTS-1:0]       query_live,
  output logic [XDROP_BITS-1:0]     xdrop,
  output logic [THRESHOLD_BITS-1:0] threshold
);

  logic        port_valid;
  logic        port_all;
  logic [2:0]  port_tile;
  logic [2:0]  port_kind;
  logic [8:0]  port_addr;
  logic [59:0] port_data;
  logic        selected;

  // configuration port registers, reset by the pin like the broadcast port
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_all <= cfg_all;
    port_tile <= cfg_tile;
    port_kind <= cfg_kind;
    port_addr <= cfg_addr;
    port_data <= cfg_data;
  end

  assign selected = port_valid && (port_all || port_tile == tile_id);

  // query beats and profile writes, one cycle after the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_write <= '0;
      prof_we <= 1'b0;
    end else begin
      for (int b = 0; b < QUERY_BEATS; b++) begin
        query_write[b] <= selected && port_kind == CFG_QUERY && port_addr == 9'(b);
      end
      prof_we <= selected && (port_kind == CFG_PROFILE_LOW || port_kind == CFG_PROFILE_HIGH)
        && !port_addr[8];
    end
  end

  always_ff @(posedge clk) begin
    write_data <= port_data;
    prof_high <= port_kind == CFG_PROFILE_HIGH;
    prof_addr <= port_addr[7:0];
  end

  // Element live mask: element i takes part in word hits only while i is
  // below the stored query length, whatever a cut query packet left in its
  // query register. The mask is decoded from the length register, split at
  // the group size: groups below the length's group are live, and in the
  // length's own group the elements below the length's low bits.
  localparam int LOW_BITS = $clog2(GROUP_SIZE);

  logic [QLEN_BITS-LOW_BITS-1:0] length_group;
  logic [LOW_BITS-1:0]           length_low;
  logic [GROUPS-1:0]             group_below;
  logic [GROUPS-1:0]             group_at;
  logic [GROUP_SIZE-1:0]         low_below;

  assign length_group = query_length[QLEN_BITS-1:LOW_BITS];
  assign length_low = query_length[LOW_BITS-1:0];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_below[g] = (QLEN_BITS-LOW_BITS)'(g) < length_group;
      group_at[g] = (QLEN_BITS-LOW_BITS)'(g) == length_group;
    end
    for (int j = 0; j < GROUP_SIZE; j++) begin
      low_below[j] = LOW_BITS'(j) < length_low;
    end
    for (int i = 0; i < ELEMENTS; i++) begin
      query_live[i] = group_below[i / GROUP_SIZE]
        || (group_at[i / GROUP_SIZE] && low_below[i % GROUP_SIZE]);
    end
  end

  // unit settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_length <= '0;
      xdrop <= '0;
      threshold <= '1;
    end else if (selected) begin
      if (port_kind == CFG_QUERY_LENGTH) begin
        query_length <= port_addr;
      end
      if (port_kind == CFG_THRESHOLDS) begin
        xdrop <= port_data[19:12];
        threshold <= port_data[11:0];
      end
    end
  end

endmodule
