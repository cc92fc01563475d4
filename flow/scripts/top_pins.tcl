source $::env(FLOW_SCRIPTS)/pins.tcl

# clocks, resets, test controls and the chain inputs enter on the west edge
# next to the spine, the ingress stream above them. The egress stream and the
# chain outputs leave on the east edge. The long edges carry no signal pin.
::place_edge_pins west M4 2.0 {
  {scan_in*}
  {scan_en test_mode}
  {clk_core}
  {rst_core_n rst_fabric_n}
  {clk_fabric}
  {in_valid in_ready in_data*}
}
::place_edge_pins east M4 2.0 {
  {scan_out*}
  {out_valid out_ready out_data*}
}
::check_all_pins_placed
