source /opt/signoff/sdc.tcl

# clk_core
if {![info exists core_period]} {
  set core_period 943
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 28 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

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

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAMs have a typical view only, so their delays get 10% either way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# port budget
# Every port is registered next to its pin, so the top gets 60% of the period
# on each side of the tile boundary.
set core_outside [at_mean_arrival clk_core]
set port_budget [expr {0.6 * $core_period}]

proc tile_ports {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
    set_input_delay {*}$reference -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
    set_output_delay {*}$reference -min 0 [get_ports $outputs]
  }
}

# reset
tile_ports $core_outside $port_budget {rst_n} {}

# placement strap
# tile_id is tied to a constant at each placement but timed as an ordinary
# input. Case analysis would fix one placement's value for all eight, and a
# false path would leave the input cut in every mode.
tile_ports $core_outside $port_budget {tile_id*} {}

# broadcast and stall
tile_ports $core_outside $port_budget {bcast_valid bcast_kind* bcast_code*} {stall_req}

# configuration
tile_ports $core_outside $port_budget {cfg_valid cfg_all cfg_tile* cfg_kind* cfg_addr* cfg_data*} {cfg_ack}

# records
tile_ports $core_outside $port_budget {rec_ready} {rec_valid rec_data*}

# scan and test
# scan_en and test_mode fan out to every scan flop and clock gate, so they are
# not registered
tile_ports $core_outside $port_budget {scan_en test_mode scan_in*} {scan_out*}

# The flow times scan_en at the functional period, where it is constant, and
# it changes only under the 10 ns shift clock. The flow therefore drops its
# setup checks and keeps its hold checks. Sign-off never reads this
# exception, since every mode file sets test_case. The shift mode times
# scan_en in full at its 10 ns clock.
if {![info exists test_case]} {
  set_false_path -setup -from [get_ports scan_en]
}
