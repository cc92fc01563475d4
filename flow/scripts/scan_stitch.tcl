# chains are ordered by placed location, so the cells need a placement
# first. When every pin was placed at the floorplan, the flow skips this
# step's global placement, and a wirelength-only one is run here instead.

set block [ord::get_db_block]

proc ::scan_placed { block } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isCore] && ![$inst isPlaced] } {
      return 0
    }
  }
  return 1
}

if { ![::scan_placed $block] } {
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon]
}

proc ::scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# splits flops into count chains of equal length, each a band of the
# placement sorted by x. A chain climbs the west half of its band and comes
# back down the east half, so it starts and ends at the south edge.
proc ::scan_partition { flops count } {
  set located {}
  foreach flop $flops {
    lassign [::scan_center $flop] x y
    lappend located [list $x $y $flop]
  }
  set located [lsort -real -index 0 $located]
  set total [llength $located]
  set chains {}
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set band [lrange $located $first $last]
    set half [expr {[llength $band] / 2}]
    set up [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 1 [lrange $band $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 2 }]
  }
  return $chains
}

# splits flops into count chains that each run the length of the strip from
# west to east: a serpentine through 10 um columns, dealt round robin, so
# every chain ends at the east edge beside its scan_out.
proc ::scan_interleave { flops count } {
  set column_width [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set located {}
  foreach flop $flops {
    lassign [::scan_center $flop] x y
    set column [expr {$x / $column_width}]
    set rank [expr {$column % 2 ? -$y : $y}]
    lappend located [list $column $rank $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $located]]
  set chains [lrepeat $count {}]
  set index 0
  foreach entry $ordered {
    lset chains [expr {$index % $count}] end+1 [lindex $entry 2]
    incr index
  }
  return $chains
}

# drivers and loads are odb iterms or bterms
proc ::scan_net_of_driver { block driver name } {
  set net [$driver getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $driver connect $net
  }
  return $net
}

proc ::scan_remove_dead_driver { net } {
  if { $net == "NULL" } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] != "INPUT" } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if { [string match TIE* $master] || [string match BUF* $master] } {
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          lappend inputs [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach input $inputs {
        ::scan_remove_dead_driver $input
      }
    }
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

proc ::scan_link { block driver load name } {
  set old [$load getNet]
  set net [::scan_net_of_driver $block $driver $name]
  if { $old == $net } {
    return
  }
  if { $old != "NULL" } {
    set old_name [$old getName]
    set had_port [llength [$old getBTerms]]
    $load disconnect
    ::scan_remove_dead_driver $old
    # a net that loses its port but keeps other pins would still carry the
    # port's name, and write_verilog would join it to the port again
    set kept [$block findNet $old_name]
    if { $kept != "NULL" && $had_port && [llength [$kept getBTerms]] == 0 } {
      $kept rename ${name}_was_port
    }
  }
  $load connect $net
}

# one chain: a list of links, each an odb iterm or bterm pair (in, out)
proc ::scan_stitch_chain { block name head items tail } {
  set driver $head
  set index 0
  foreach item $items {
    lassign $item scan_input scan_output
    ::scan_link $block $driver $scan_input ${name}_$index
    set driver $scan_output
    incr index
  }
  ::scan_link $block $driver $tail ${name}_$index
}

proc ::scan_flop_item { flop } {
  return [list [$flop findITerm SI] [$flop findITerm QN]]
}

proc ::scan_port { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 911 "scan port $name missing"
  }
  return $bterm
}

# every scan flop on the shift enable
set enable_net [[::scan_port $block scan_en] getNet]
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    set se [$inst findITerm SE]
    if { [$se getNet] != $enable_net } {
      if { [$se getNet] != "NULL" } {
        $se disconnect
      }
      $se connect $enable_net
    }
  }
}

set core_chains $::env(SCAN_CORE_CHAINS)
set tiles [lsort -real -index 0 [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sxt_tile" } { continue }
  list [lindex [::scan_center $inst] 0] $inst
}]]
set tiles [lmap entry $tiles { lindex $entry 1 }]

if { [llength $tiles] == 0 } {
  set core_flops $scan_flops
  set fabric_flops {}
} else {
  set fabric {}
  foreach cell [all_registers -clock clk_fabric -cells] {
    dict set fabric [sta::sta_to_db_inst $cell] 1
  }
  set core_flops {}
  set fabric_flops {}
  foreach flop $scan_flops {
    if { [dict exists $fabric $flop] } {
      lappend fabric_flops $flop
    } else {
      lappend core_flops $flop
    }
  }
}

# the top's chain heads: the registers of u_scan_head, one on each core
# chain's scan_in, whose inverted output the RTL hands to tile 0. Each is
# found by the port on its D pin and by the path from its QN to tile 0's
# scan_in, which holds only inverters, and it is dealt to no chain's share.
proc ::scan_driver_inst { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc ::scan_driver_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set heads {}
if { [llength $tiles] > 0 } {
  foreach flop $core_flops {
    if { ![string match u_scan_head* [$flop getName]] } {
      continue
    }
    set d_net [[$flop findITerm D] getNet]
    set ports [expr {$d_net == "NULL" ? {} : [lmap bterm [$d_net getBTerms] { $bterm getName }]}]
    if { [llength $ports] != 1 || ![regexp {^scan_in\[([0-9]+)\]$} [lindex $ports 0] -> k] || $k >= $core_chains } {
      utl::error FLW 913 "chain head [$flop getName] has $ports on its D pin, not one core scan_in"
    }
    if { [dict exists $heads $k] } {
      utl::error FLW 913 "two chain heads on scan_in\[$k\]"
    }
    dict set heads $k $flop
  }
  for { set k 0 } { $k < $core_chains } { incr k } {
    if { ![dict exists $heads $k] } {
      utl::error FLW 913 "no chain head on scan_in\[$k\]"
    }
    set head [dict get $heads $k]
    set tile_input [[lindex $tiles 0] findITerm "scan_in\[$k\]"]
    set net [$tile_input getNet]
    set inverters {}
    set driver [expr {$net == "NULL" ? "NULL" : [::scan_driver_inst $net]}]
    while { $driver != "NULL" && $driver != $head && [string match INV* [[$driver getMaster] getName]]
            && [llength $inverters] < 4 } {
      lappend inverters $driver
      set driver [::scan_driver_inst [[$driver findITerm A] getNet]]
    }
    if { $driver != $head || [llength $inverters] % 2 != 0 } {
      utl::error FLW 913 "tile 0's scan_in\[$k\] is not the inverted output of [$head getName]"
    }
    # The head's QN is that inverted output: synthesis keeps the register's
    # module, so the path holds two inverters, which give way to the QN net.
    if { [llength $inverters] > 0 } {
      $tile_input disconnect
      $tile_input connect [[$head findITerm QN] getNet]
      foreach inverter $inverters {
        set output [::scan_driver_output $inverter]
        if { $output != "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0 } {
          odb::dbInst_destroy $inverter
          odb::dbNet_destroy $output
        }
      }
    }
  }
  set core_flops [lmap flop $core_flops {
    expr {[string match u_scan_head* [$flop getName]] ? [continue] : $flop}
  }]
}

if { [llength $tiles] == 0 } {
  set chains [::scan_partition $core_flops $core_chains]
} else {
  set chains [::scan_interleave $core_flops $core_chains]
}
for { set k 0 } { $k < $core_chains } { incr k } {
  # The chain passes tiles 0 to 7 first and then the top's own flops, so
  # that each tile's scan_in stays on the previous tile's scan_out as in the
  # RTL, and equivalence holds at the tiles' pins. From tile 7 the chain runs
  # west through every other flop and back east through the rest. A chain
  # that began again at the west end missed setup by 278 ps (run r15),
  # because the scan flop checks its scan input at the functional period too.
  # At the top the chain's head register takes scan_in on SI as on D, and
  # tile 0's scan_in stays on the head's output as the RTL gives it, so the
  # stitch runs on from tile 0's scan_out.
  set items {}
  set chain_head [::scan_port $block "scan_in\[$k\]"]
  foreach tile $tiles {
    if { [dict exists $heads $k] && $tile == [lindex $tiles 0] } {
      ::scan_link $block $chain_head [[dict get $heads $k] findITerm SI] scan_chain_${k}_head
      set chain_head [$tile findITerm "scan_out\[$k\]"]
      continue
    }
    lappend items [list [$tile findITerm "scan_in\[$k\]"] [$tile findITerm "scan_out\[$k\]"]]
  }
  set flops [lindex $chains $k]
  if { [llength $tiles] > 0 } {
    set outward {}
    set homeward {}
    foreach { home out } $flops {
      lappend homeward $home
      if { $out ne "" } {
        set outward [linsert $outward 0 $out]
      }
    }
    set flops [concat $outward $homeward]
  }
  foreach flop $flops {
    lappend items [::scan_flop_item $flop]
  }
  ::scan_stitch_chain $block scan_chain_$k \
    $chain_head $items [::scan_port $block "scan_out\[$k\]"]
  utl::info FLW 912 "scan chain $k: [dict size [dict filter $heads key $k]] head, [llength $tiles] tiles, [llength [lindex $chains $k]] flops"
}

if { [llength $fabric_flops] > 0 } {
  set k $core_chains
  set items [lmap flop [lindex [::scan_interleave $fabric_flops 1] 0] { ::scan_flop_item $flop }]
  ::scan_stitch_chain $block scan_chain_$k \
    [::scan_port $block "scan_in\[$k\]"] $items [::scan_port $block "scan_out\[$k\]"]
  utl::info FLW 912 "scan chain $k: [llength $fabric_flops] fabric flops"
}
