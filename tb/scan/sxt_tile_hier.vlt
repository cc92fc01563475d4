`verilator_config

// every tile instance shares one verilated model
hier_block -module "sxt_tile"
