{
  "top": "sxt_top",
  "files": [
    "rtl/sxt_pkg.sv",
    "rtl/sxt_age_guard.sv",
    "rtl/sxt_clock_gate.sv",
    "rtl/sxt_element_group.sv",
    "rtl/sxt_extend.sv",
    "rtl/sxt_fifo.sv",
    "rtl/sxt_group_merge.sv",
    "rtl/sxt_merge_node.sv",
    "rtl/sxt_merge_tree.sv",
    "rtl/sxt_profile_bank.sv",
    "rtl/sxt_seed_fifo.sv",
    "rtl/sxt_seed_position.sv",
    "rtl/sxt_tile_config.sv",
    "rtl/sxt_tile_input.sv",
    "rtl/sxt_tile_records.sv",
    "rtl/sxt_window_ram.sv",
    "rtl/sxt_window_writer.sv",
    "rtl/sxt_tile.sv",
    "rtl/sxt_async_fifo.sv",
    "rtl/sxt_core_reset_control.sv",
    "rtl/sxt_egress_pack.sv",
    "rtl/sxt_fabric_reset_control.sv",
    "rtl/sxt_ingress_port.sv",
    "rtl/sxt_packet_decode.sv",
    "rtl/sxt_record_chain.sv",
    "rtl/sxt_reset_sync.sv",
    "rtl/sxt_residue_source.sv",
    "rtl/sxt_spine_data.sv",
    "rtl/sxt_spine_stage.sv",
    "rtl/sxt_stall_collect.sv",
    "rtl/sxt_sync.sv",
    "rtl/sxt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_fabric", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_fabric_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sxt_top_tb",
    "files": ["tb/sxt_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=dense", "+test=egress_hold", "+test=config_edges", "+test=delimiter", "+test=reset_core", "+test=reset_fabric", "+test=share", "+test=pass_mix", "+test=gaps", "+test=packets", "+test=positions"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sxt_model.py",
  "macros": ["sxt_tile", "fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sxt_top/config.mk",
    "sdc": ["constraints/sxt_top.sdc"]
  },
  "goal": {"figure": "bench_residues_per_kcycle", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["The Research on BLAST Accelerator with Parallel Multi-Seeds Detection and Extension"]
  }
}
