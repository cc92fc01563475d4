source $::env(FLOW_SCRIPTS)/pins.tcl

# every port faces the spine on the south edge. Residues enter the array at
# group 15, so the broadcast and stall ports sit at the east end, and the
# chains run through the tile from west to east.
::place_edge_pins south M5 2.0 {
  {scan_in*}
  {scan_en test_mode}
  {rst_n tile_id*}
  {cfg_*}
  {clk_core}
  {rec_*}
  {bcast_* stall_*}
  {scan_out*}
}
::check_all_pins_placed
