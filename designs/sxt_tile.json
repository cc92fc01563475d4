{
  "top": "sxt_tile",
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
    "rtl/sxt_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sxt_tile_tb",
    "files": ["tb/sxt_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": ["+test=workload", "+test=dense", "+test=units", "+test=hold", "+test=guard", "+test=reset", "+test=cut_query"]
  },
  "spec": "doc/interface.rst",
  "model": "model/sxt_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/sxt_tile/config.mk",
    "sdc": ["constraints/sxt_tile.sdc"]
  },
  "goal": {"figure": "utilisation_pct", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": ["The Research on BLAST Accelerator with Parallel Multi-Seeds Detection and Extension"]
  }
}
