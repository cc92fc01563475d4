# Expected scan chains of a netlist, written for the shift testbench. The
# lengths come from the count of scan flops and the rule by which the flow's
# scan stitch splits them, never from a trace of the chains: the tile's flops
# go into eight chains whose sizes differ by at most one; at the top each core
# chain begins on its head register (u_scan_head), the rest of the top's core
# flops are dealt round robin onto the eight chains after the tiles, and the
# top's fabric flops form chain 8. Each stage is an SDFH, whose only output is QN,
# and the stitch adds no inverter, so a chain inverts exactly when its length
# is odd.
#
# environment: SCAN_LEVEL, SCAN_NETLISTS (tile first), SCAN_LIBERTY,
# SCAN_EXPECTED (the file written)

set core_chains 8

proc fail { message } {
  puts "scan_chain_lengths: $message"
  exit 1
}

proc scan_flops {} {
  return [get_cells -quiet -filter "ref_name =~ SDFH*"]
}

proc full_names { cells } {
  set names {}
  foreach cell $cells {
    dict set names [get_full_name $cell] 1
  }
  return $names
}

# share of chain k when total flops are split as the stitch splits them
proc band_share { total count k } {
  return [expr {($k + 1) * $total / $count - $k * $total / $count}]
}

proc dealt_share { total count k } {
  return [expr {$k < $total ? ($total - $k - 1) / $count + 1 : 0}]
}

foreach name {SCAN_LEVEL SCAN_NETLISTS SCAN_LIBERTY SCAN_EXPECTED} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set level $::env(SCAN_LEVEL)
set netlists $::env(SCAN_NETLISTS)

foreach liberty $::env(SCAN_LIBERTY) {
  read_liberty $liberty
}

# tile
set tile_netlist [lindex $netlists 0]
read_verilog $tile_netlist
link_design sxt_tile
create_clock -name clk_core -period 10 [get_ports clk_core]
set tile_flops [llength [scan_flops]]
if { $tile_flops == 0 } {
  fail "no scan flop in $tile_netlist"
}
set core [full_names [all_registers -clock clk_core -cells -edge_triggered]]
foreach flop [scan_flops] {
  if { ![dict exists $core [get_full_name $flop]] } {
    fail "scan flop [get_full_name $flop] of sxt_tile is not on clk_core"
  }
}
puts "sxt_tile: $tile_flops scan flops on clk_core"

set chains {}
for { set k 0 } { $k < $core_chains } { incr k } {
  lappend chains [list clk_core [band_share $tile_flops $core_chains $k]]
}
set total $tile_flops

# top
if { $level == "sxt_top" } {
  read_verilog [lindex $netlists 1]
  link_design sxt_top
  create_clock -name clk_core -period 10 [get_ports clk_core]
  create_clock -name clk_fabric -period 10 [get_ports clk_fabric]

  set tiles [llength [get_cells -quiet -filter "ref_name == sxt_tile"]]
  if { $tiles != 8 } {
    fail "sxt_top holds $tiles sxt_tile instances, not 8"
  }

  set core [full_names [all_registers -clock clk_core -cells -edge_triggered]]
  set fabric [full_names [all_registers -clock clk_fabric -cells -edge_triggered]]
  set core_flops 0
  set fabric_flops 0
  foreach flop [scan_flops] {
    set name [get_full_name $flop]
    set on_core [dict exists $core $name]
    set on_fabric [dict exists $fabric $name]
    if { $on_core && !$on_fabric } {
      incr core_flops
    } elseif { $on_fabric && !$on_core } {
      incr fabric_flops
    } else {
      fail "scan flop $name is on [expr {$on_core ? {both clocks} : {no clock}}]"
    }
  }
  puts "sxt_top: $core_flops scan flops on clk_core, $fabric_flops on clk_fabric, $tiles tiles"

  # each core chain begins on one register of u_scan_head ahead of tile 0,
  # and the rest of the top's core flops are dealt after the tiles
  set heads 0
  foreach flop [scan_flops] {
    if { [string match u_scan_head* [get_full_name $flop]] } {
      if { ![dict exists $core [get_full_name $flop]] } {
        fail "chain head [get_full_name $flop] is not on clk_core"
      }
      incr heads
    }
  }
  if { $heads != $core_chains } {
    fail "sxt_top holds $heads chain heads, not $core_chains"
  }
  puts "sxt_top: $heads chain heads"
  set dealt [expr {$core_flops - $heads}]

  set top_chains {}
  for { set k 0 } { $k < $core_chains } { incr k } {
    set length [expr {1 + $tiles * [lindex $chains $k 1] + [dealt_share $dealt $core_chains $k]}]
    lappend top_chains [list clk_core $length]
  }
  lappend top_chains [list clk_fabric $fabric_flops]
  set chains $top_chains
  set total [expr {$tiles * $tile_flops + $core_flops + $fabric_flops}]
} elseif { $level != "sxt_tile" } {
  fail "unknown level $level"
}

# chains file: count, then clock (0 core, 1 fabric) and length a chain, then
# every scan flop of the level
set file [open $::env(SCAN_EXPECTED) w]
puts $file [llength $chains]
foreach chain $chains {
  lassign $chain clock length
  puts $file "[expr {$clock == "clk_fabric"}] $length"
}
puts $file $total
close $file
puts "scan_chain_lengths: [llength $chains] chains, $total scan flops"
