# scan chains in clock-leaf order
# A scan hop from one register's QN to the next one's SI has no logic, so it
# needs both registers on nearly the same clock arrival. Chains are stitched
# by location before the tree exists, and most hops then joined registers on
# different leaves: in r10 and the first builds of this tree, 2,800 of about
# 3,000 hold buffers sat at scan inputs. Each chain keeps its registers, its
# first and its last one, and visits its interior registers leaf by leaf,
# the leaves in the order of their registers' mean place in the chain.

proc ::scan_order_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master] } {
      lappend loads $iterm
    } elseif { [string match BUF* $master] } {
      set output [$inst getFirstOutput]
      if { $output ne "NULL" && [$output getNet] ne "NULL" } {
        lappend loads {*}[::scan_order_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
      lappend loads $bterm
    }
  }
  return $loads
}

# the registers of one chain, from its scan_in port to its scan_out port,
# or an empty list where a hop is not a plain register-to-register link
proc ::scan_order_trace { block index } {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while { 1 } {
    set loads [::scan_order_loads $net]
    if { [llength $loads] != 1 } {
      utl::warn FLW 971 "scan chain $index: [llength $loads] scan loads after [llength $flops] registers, left in its order"
      return {}
    }
    set load [lindex $loads 0]
    if { [string match *dbBTerm $load] } {
      if { [$load getName] ne "scan_out\[$index\]" } {
        utl::warn FLW 972 "scan chain $index ends on [$load getName], left in its order"
        return {}
      }
      return $flops
    }
    set flop [$load getInst]
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
    if { $net eq "NULL" } {
      utl::warn FLW 973 "scan chain $index: [$flop getName] drives nothing, left in its order"
      return {}
    }
  }
}

# buffers left without loads by a relinked scan input
proc ::scan_order_sweep { net } {
  if { $net eq "NULL" } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      ::scan_order_sweep $input
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# whether a clock net lies behind a clock gate, up the buffers that drive it
proc ::scan_order_gated { net } {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# the register that a chain should begin on: its own first register where
# that is ungated and within the limit of the mean, else the chain's nearest
# ungated register by arrival and distance (2 ps a micron), or none
proc ::scan_order_head { flops mean limit } {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set first_clock [$first findITerm CLK]
  if { ![::scan_order_gated [$first_clock getNet]] && abs([::pin_arrival $first_clock] - $mean) < $limit } {
    return $first
  }
  lassign [$first getLocation] first_x first_y
  set best ""
  set best_cost 0
  foreach flop [lrange $flops 1 end-1] {
    lassign [$flop getLocation] x y
    set distance [expr {(abs($x - $first_x) + abs($y - $first_y)) / $micron}]
    if { $distance > 30 } {
      continue
    }
    set clock [$flop findITerm CLK]
    if { [::scan_order_gated [$clock getNet]] } {
      continue
    }
    set error [expr {abs([::pin_arrival $clock] - $mean)}]
    if { $error >= $limit / 2.0 } {
      continue
    }
    set cost [expr {$error + 2.0 * $distance}]
    if { $best eq "" || $cost < $best_cost } {
      set best $flop
      set best_cost $cost
    }
  }
  if { $best eq "" } {
    utl::warn FLW 906 "no ungated register near [$first getName] lies within [expr {$limit / 2.0}] ps of the port mean; its chain keeps it"
  }
  return $best
}

set block [ord::get_db_block]
set hardened [llength [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "sxt_tile" ? $inst : [continue]}
}]]
if { $hardened } {
  utl::info FLW 974 "scan chains pass hardened tiles, their order stays"
  return
}

set index 0
while { [$block findBTerm "scan_in\[$index\]"] ne "NULL" } {
  set flops [::scan_order_trace $block $index]
  if { [llength $flops] < 4 } {
    incr index
    continue
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]

  # A chain's first register begins a port path from scan_in, so sign-off
  # holds its clock, like every port register's, within 5% of the period of
  # the port registers' mean arrival. The stitcher chose it by place alone:
  # in r37's second tile chains 6 and 7 began on two registers behind a clock
  # gate, 60 ps behind the mean at the slow corner, which no tap of the gate's
  # own tree could mend. Such a first register gives way to the chain's
  # ungated register, within 30 um of it, whose arrival lies nearest the mean.
  if { [info exists port_mean] } {
    set head [::scan_order_head $flops $port_mean $port_limit]
    if { $head ne "" && $head ne $first } {
      set port_net [[$first findITerm SI] getNet]
      set head_input [$head findITerm SI]
      set head_net [$head_input getNet]
      $head_input disconnect
      ::scan_order_sweep $head_net
      $head_input connect $port_net
      utl::info FLW 906 [format "scan chain %d begins on %s (%+.1f ps from the port mean) in place of %s (%+.1f ps)" \
        $index [$head getName] [expr {[::pin_arrival [$head findITerm CLK]] - $port_mean}] \
        [$first getName] [expr {[::pin_arrival [$first findITerm CLK]] - $port_mean}]]
      set first $head
    }
    set tail_arrival [::pin_arrival [$last findITerm CLK]]
    if { [::scan_order_gated [[$last findITerm CLK] getNet]] || abs($tail_arrival - $port_mean) >= $port_limit } {
      utl::warn FLW 907 [format "scan chain %d ends on %s, %+.1f ps from the port mean%s" $index [$last getName] \
        [expr {$tail_arrival - $port_mean}] [expr {[::scan_order_gated [[$last findITerm CLK] getNet]] ? ", behind a clock gate" : ""}]]
    }
  }
  set leaves {}
  set position 0
  foreach flop $flops {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }

  # leaves by the mean place of their registers; the first and the last
  # register's leaves open and close the chain
  set ranked {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach member $members {
      set sum [expr {$sum + [lindex $member 0]}]
    }
    set rank [expr {$sum / [llength $members]}]
    if { [lsearch -exact -index 1 $members $first] >= 0 } {
      set rank -1.0
    } elseif { [lsearch -exact -index 1 $members $last] >= 0 } {
      set rank [expr {double([llength $flops])}]
    }
    lappend ranked [list $rank $members]
  }
  set order [list $first]
  foreach entry [lsort -real -index 0 $ranked] {
    foreach member [lindex $entry 1] {
      set flop [lindex $member 1]
      if { $flop ne $first && $flop ne $last } {
        lappend order $flop
      }
    }
  }
  lappend order $last

  # relink every scan input whose driver changed
  set before 0
  set after 0
  set previous ""
  foreach flop $flops {
    if { $previous ne "" && [[[$previous findITerm CLK] getNet] getName] ne [[[$flop findITerm CLK] getNet] getName] } {
      incr before
    }
    set previous $flop
  }
  set previous ""
  foreach flop $order {
    if { $previous ne "" } {
      if { [[[$previous findITerm CLK] getNet] getName] ne [[[$flop findITerm CLK] getNet] getName] } {
        incr after
      }
      set scan_input [$flop findITerm SI]
      set driver_net [[$previous findITerm QN] getNet]
      set old [$scan_input getNet]
      if { $old ne $driver_net } {
        $scan_input disconnect
        ::scan_order_sweep $old
        $scan_input connect $driver_net
      }
    }
    set previous $flop
  }
  if { [llength [::scan_order_trace $block $index]] != [llength $flops] } {
    utl::error FLW 975 "scan chain $index lost registers in its new order"
  }
  utl::info FLW 976 "scan chain $index: [llength $flops] registers, hops between leaves $before before, $after after"
  incr index
}
