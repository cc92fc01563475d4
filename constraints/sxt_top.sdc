source /opt/signoff/sdc.tcl

# clk_core and clk_fabric
if {![info exists core_period]} {
  set core_period 943
}
if {![info exists fabric_period]} {
  set fabric_period 1250
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -setup 38 [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fabric}]

# test controls
# Only the sign-off modes set case analysis here, through test_case in the
# mode's file read ahead of this one: func holds scan_en and test_mode at 0,
# shift holds test_mode at 1. Neither holds scan_en at 1, since OpenSTA
# passes no clock edge through a clock gate whose test enable is held at 1.
if {[info exists test_case]} {
  foreach {port value} $test_case {
    set_case_analysis $value [get_ports $port]
  }
}
# test_mode selects only the reset synchronizer bypass and reaches no clock
# gate, so the flow holds it at 0. Otherwise the flow would time the raw
# resets through the west end's bypass into the mid-strip reset register at
# the functional period, a path that exists only in the shift mode.
if {![info exists test_case]} {
  set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports {out_valid out_data*}]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

set core_outside [at_mean_arrival clk_core]
set fabric_outside [at_mean_arrival clk_fabric]

proc edge_ports {reference budget inputs outputs {add {}}} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget {*}$add [get_ports $inputs]
    set_input_delay {*}$reference -min 0 {*}$add [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget {*}$add [get_ports $outputs]
    set_output_delay {*}$reference -min 0 {*}$add [get_ports $outputs]
  }
}

# ingress, west edge, fabric router adjacent
edge_ports $fabric_outside 500 {in_valid in_data*} {in_ready}

# egress, east edge, result DMA one block away
edge_ports $fabric_outside 625 {out_ready} {out_valid out_data*}

# scan and test
# The outside gets 30% of the period, so that the spine to the far tile fits
# in front of the tile's own 60% budget. Chain 8 and part of each test
# control's fanout run on clk_fabric.
set core_test_budget [expr {0.3 * $core_period}]
set fabric_test_budget [expr {0.3 * $fabric_period}]
set core_chain_inputs {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
set core_chain_outputs {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
edge_ports $core_outside $core_test_budget $core_chain_inputs $core_chain_outputs
edge_ports $fabric_outside $fabric_test_budget {scan_in[8]} {scan_out[8]}
edge_ports $core_outside $core_test_budget {scan_en test_mode} {}
edge_ports $fabric_outside $fabric_test_budget {scan_en test_mode} {} -add_delay

# scan_en and test_mode are given against both clocks, since each reaches
# registers of both. A register samples them on its own clock, so the delay
# given against the other clock is bounded by the capturing clock's period,
# the budget of the delay given against that clock, in place of the 943 ps
# crossing bound below, which would otherwise hold scan_en's fabric-timed
# arrival into core registers. The bound outranks the crossing bound, since
# it names the ports.
set_max_delay $fabric_period -ignore_clock_latency \
  -from [get_clocks clk_core] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_fabric]
set_max_delay $core_period -ignore_clock_latency \
  -from [get_clocks clk_fabric] -through [get_ports {scan_en test_mode}] -to [get_clocks clk_core]

# The flow times scan_en at the functional periods, where it is constant; it
# changes only under the 10 ns shift clocks. Sign-off never reads this
# bound, since every mode file sets test_case, and its shift mode times
# scan_en in full at 10 ns with 30% of the period outside. The flow holds
# scan_en's paths to 6.5 ns from the clock edge, its input delay included:
# 0.8 ns inside the shift mode's 7 ns, so that setup repair and hold repair
# keep its tree within the shift mode's budget. Until the clock trees are
# built the bound is 50 ns, which leaves scan_en's 3,600-load net out of
# the placer's timing weights; its tree is built after placement
# (flow/scripts/top_scan_enable.tcl). Each bound replaces the one before.
if {![info exists test_case]} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_max_delay 6500 -from [get_ports scan_en]
  } else {
    set_max_delay 50000 -from [get_ports scan_en]
  }
}

# resets
# rst_core_n and rst_fabric_n are asynchronous and reach only the reset
# synchronizers and their test_mode bypass, so they get a bound of one core
# period in place of a clocked budget, and no hold check. In the shift mode
# the bypass carries them on to the flops behind the synchronizers, and the
# tester drives them as static inputs, so the bound is that mode's period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fabric_n}]
# no hold check, since the synchronizers retime each release and the tester
# holds both resets while the chains shift
set_false_path -hold -from [get_ports {rst_core_n rst_fabric_n}]

# clock-domain crossings
# The clocks are asynchronous. Every path between them is a Gray pointer or a
# reset state into a two-flop synchronizer, or a FIFO word that is read only
# under a synchronized pointer.
# Each path is bounded by the shorter period, so that the bits of a pointer
# arrive within one cycle of each other and a word settles before the pointer
# that exposes it. The bound holds in the shift mode too, so every
# synchronizer stands beside the register that launches into it. The egress
# side's reset level, which the core reset control at the west end needs, is
# synchronized at the east end and carried west by core registers.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]
# no hold check between the clocks, since each crossing lands in a synchronizer or a held word
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
