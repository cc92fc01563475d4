set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc ::clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc ::clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc ::pin_arrival { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  if { $arrival eq "" } {
    return 0.0
  }
  return $arrival
}

# leaf buffers onto their sinks
# The tree builder leaves a leaf buffer where its cluster was planned, up to
# 100 um from its registers. Each leaf buffer is moved to the centroid of its
# registers, and registers more than 25 um from the median get a copy of the
# buffer of their own.
set leaf_reach [expr {25 * $micron}]
set moved 0
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver ""
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [$iterm isInputSignal] } {
      set master [$inst getMaster]
      if { [$master isSequential] && ![$master isBlock] } {
        lappend sinks $iterm
      } elseif { ![string match clkload* [$inst getName]] } {
        set leaf 0
      }
    }
  }
  if { !$leaf || $driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]] } {
    continue
  }

  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set middle [expr {[llength $sinks] / 2}]
  set median_x [lindex [lsort -integer $xs] $middle]
  set median_y [lindex [lsort -integer $ys] $middle]
  set near {}
  set far {}
  foreach iterm $sinks x $xs y $ys {
    if { abs($x - $median_x) + abs($y - $median_y) > $leaf_reach } {
      lappend far [list $iterm $x $y]
    } else {
      lappend near [list $iterm $x $y]
    }
  }
  set groups [list $near]
  while { [llength $far] } {
    lassign [lindex $far 0] first first_x first_y
    set group {}
    set rest {}
    foreach sink $far {
      lassign $sink iterm x y
      if { abs($x - $first_x) + abs($y - $first_y) <= $leaf_reach } {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set far $rest
  }

  set input [[$driver findITerm A] getNet]
  set box [$driver getBBox]
  set buffer $driver
  foreach group $groups {
    if { ![llength $group] } {
      continue
    }
    if { $buffer eq "" } {
      set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$split"]
      [$buffer findITerm A] connect $input
      set split_net [odb::dbNet_create $block "[$net getName]_split_$split"]
      $split_net setSigType CLOCK
      [$buffer findITerm Y] connect $split_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $split_net
      }
      incr split
    }
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $buffer setLocation [expr {$sum_x / [llength $group] - [$box getDX] / 2}] \
      [expr {$sum_y / [llength $group] - [$box getDY] / 2}]
    $buffer setPlacementStatus PLACED
    set buffer ""
  }
  incr moved
}
utl::info FLW 983 "$moved leaf buffers moved onto their registers, $split more for distant registers."
detailed_placement

# registers on branch nets
# The tree builder hangs a few registers on a branch net beside the leaf
# buffers that it drives. Such a register sees the branch's wire, which
# reached 91 ps of clock slew at the slow corner on one register (run r19
# at this step; 64.4 ps at TT after routing in r18, against sign-off's 60),
# and is clocked a stage ahead of its neighbours. Each gets a leaf buffer of
# its own beside it.
set branch_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver [::clock_net_driver $net]
  if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [::clock_loads $net] {
    set master [[$iterm getInst] getMaster]
    if { [string match clkload* [[$iterm getInst] getName]] } {
      # the tree builder's dummy loads drive nothing
    } elseif { [string match BUF* [$master getName]] } {
      incr buffers
    } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend registers $iterm
    }
  }
  if { !$buffers } {
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] found x y
    set buffer [odb::dbInst_create $block $branch_master "clkbuf_branch_$branch_leaves"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf_net [odb::dbNet_create $block "clknet_branch_$branch_leaves"]
    $leaf_net setSigType CLOCK
    [$buffer findITerm Y] connect $leaf_net
    $iterm disconnect
    $iterm connect $leaf_net
    incr branch_leaves
  }
}
utl::info FLW 979 "$branch_leaves registers on branch nets given a leaf buffer of their own."
detailed_placement

# timing against the tree
# The port budgets count from the registers' mean clock arrival, so the SDC
# is read again now that the tree exists. The flow has unset SDC_FILE by
# this step, and the path comes in PROJECT_SDC.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc ::register_latency { } {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [$clock getNet] ne "NULL" } {
      set sum [expr {$sum + [::pin_arrival $clock]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# register tree
# Buffers of the tree are walked from the clock root. Those with a register
# below them are the register tree, and their outputs are the taps on which
# clock gates and SRAMs are hung.
proc ::walk_tree { net } {
  set registers 0
  foreach iterm [::clock_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if { [string match BUF* [$master getName]] && ([string match clkbuf* $name] || [string match delaybuf* $name]) } {
      set output [[$inst findITerm Y] getNet]
      if { $output eq "NULL" } {
        continue
      }
      set below [::walk_tree $output]
      set ::tree_registers($inst) $below
      lappend ::tree_buffers $inst
      set registers [expr {$registers || $below}]
    } elseif { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      set registers 1
    }
  }
  return $registers
}

proc ::register_taps { root } {
  array unset ::tree_registers
  set ::tree_buffers {}
  ::walk_tree $root
  set taps {}
  foreach inst $::tree_buffers {
    if { $::tree_registers($inst) } {
      set output [$inst findITerm Y]
      lassign [$output getAvgXY] found x y
      lappend taps [list [$output getNet] [::pin_arrival $output] $x $y]
    }
  }
  return $taps
}

# The cost of a tap is its miss of the wanted arrival plus a weight in ps
# for each micron of wire to it.
proc ::nearest_tap { taps target x y weight } {
  set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set best ""
  set best_cost 0
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / $micron}]
    set cost [expr {abs($arrival - $target) + $weight * $distance}]
    if { $best eq "" || $cost < $best_cost } {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

proc ::gated_latency { gate } {
  set sum 0.0
  set count 0
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [::clock_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [string match BUF* [$master getName]] } {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif { [$master isSequential] } {
        set sum [expr {$sum + [::pin_arrival $iterm]}]
        incr count
      }
    }
  }
  if { !$count } {
    return ""
  }
  return [expr {$sum / $count}]
}

set root [$block findNet [lindex [lindex $::macro_clock_pins 0] 1]]
set register_latency [::register_latency]
set taps [::register_taps $root]
set stage_sum 0.0
foreach inst $::tree_buffers {
  set stage_sum [expr {$stage_sum + [::pin_arrival [$inst findITerm Y]] - [::pin_arrival [$inst findITerm A]]}]
}
set stage [expr {$stage_sum / [llength $::tree_buffers]}]
utl::info FLW 984 "registers clocked at [format %.1f $register_latency] ps, [format %.1f $stage] ps a stage."

# clock gates onto the register tree
# The tree builder puts the 128 clock gates on a tree of their own that
# shares only the root with the registers, so every path between a gated and
# an ungated register carries the full on-chip variation of both trees. Each
# gate gets a buffer of its own, fed from the register branch whose arrival
# lets the gate's registers land on the mean of the others. The buffer stands
# halfway between the branch's driver and the gate, so that neither the
# registers on that branch nor the gate see the whole wire.
set gate_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set plans {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [::gated_latency $inst]
  if { $gated eq "" } {
    continue
  }
  set clock [$inst findITerm CLK]
  set insertion [expr {$gated - [::pin_arrival $clock]}]
  lassign [$clock getAvgXY] found x y
  lappend plans [list $clock [::nearest_tap $taps [expr {$register_latency - $insertion - $stage}] $x $y 1.0]]
}
set index 0
foreach plan $plans {
  lassign $plan clock tap
  lassign $tap net arrival tap_x tap_y
  set buffer [odb::dbInst_create $block $gate_master "clkbuf_gate_$index"]
  lassign [$clock getAvgXY] found x y
  $buffer setLocation [expr {($x + $tap_x) / 2}] [expr {($y + $tap_y) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clknet_gate_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock disconnect
  $clock connect $net
  incr index
}

# the gates' own tree, now without loads
set removed 0
set dead {1}
while { [llength $dead] } {
  set dead {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf* $name] && ![string match delaybuf* $name] } {
      continue
    }
    set output [$inst getFirstOutput]
    set used 0
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      foreach iterm [::clock_loads [$output getNet]] {
        if { ![string match clkload* [[$iterm getInst] getName]] } {
          set used 1
        }
      }
    }
    if { !$used } {
      lappend dead $inst
    }
  }
  foreach inst $dead {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if { $net ne "NULL" } {
      foreach iterm [::clock_loads $net] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
utl::info FLW 985 "$index clock gates hung on the register tree, $removed buffers of their own tree removed."
detailed_placement
estimate_parasitics -placement

# The new loads slow the branches they hang on, so gates whose registers
# still miss the mean by over half a stage move to another branch.
set register_latency [::register_latency]
set taps [::register_taps $root]
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [::gated_latency $inst]
  set driver [::clock_net_driver [[$inst findITerm CLK] getNet]]
  if { $gated eq "" || $driver eq "" || ![string match clkbuf_gate_* [[$driver getInst] getName]] } {
    continue
  }
  set error [expr {$gated - $register_latency}]
  if { abs($error) < $stage / 2 } {
    continue
  }
  set input [[$driver getInst] findITerm A]
  lassign [$input getAvgXY] found x y
  set target [expr {[::pin_arrival [::clock_net_driver [$input getNet]]] - $error}]
  set tap [::nearest_tap $taps $target $x $y 1.0]
  lassign $tap net arrival tap_x tap_y
  if { $net ne [$input getNet] } {
    $input disconnect
    $input connect $net
    lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
    [$driver getInst] setLocation [expr {($gate_x + $tap_x) / 2}] [expr {($gate_y + $tap_y) / 2}]
    incr moved
  }
}
utl::info FLW 986 "$moved clock gates moved to another branch."
detailed_placement
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# fakeram needs 50 ps of hold at every corner. Each stack of SRAMs is
# clocked about 80 ps at the slow corner ahead of the registers, so that its
# hold is met by the clock and its read paths gain that time. An SRAM clock
# pin loads as much as fifty registers, so each pin gets a leaf buffer of its
# own beside it, fed by one tap buffer for the stack next to the branch.
set register_latency [::register_latency]
set taps [::register_taps $root]
set sram_target [expr {$register_latency - 80}]
set stacks [dict create]
foreach entry $::macro_clock_pins {
  set path [split [[[lindex $entry 0] getInst] getName] /]
  dict lappend stacks [join [lrange $path 0 end-2] /] $entry
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set index 0
dict for {stack entries} $stacks {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign [[lindex $entry 0] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $entries]
  set stack_x($stack) [expr {$sum_x / $count}]
  set stack_y($stack) [expr {$sum_y / $count}]
  lassign [::nearest_tap $taps [expr {$sram_target - 2 * $stage}] $stack_x($stack) $stack_y($stack) 0.2] \
    tap arrival tap_x tap_y
  set tap_buffer [odb::dbInst_create $block $tap_master "clkbuf_sram_tap_$index"]
  set stack_tap($stack) $tap_buffer
  $tap_buffer setLocation $tap_x $tap_y
  $tap_buffer setPlacementStatus PLACED
  [$tap_buffer findITerm A] connect $tap
  set branch [odb::dbNet_create $block "clknet_sram_tap_$index"]
  $branch setSigType CLOCK
  [$tap_buffer findITerm Y] connect $branch
  foreach entry $entries {
    set iterm [lindex $entry 0]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $leaf_master "clkbuf_sram_$index"]
    $buffer setLocation [expr {[[[$iterm getInst] getBBox] xMin] - 3 * $micron}] $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block "clknet_sram_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr index
  }
  utl::info FLW 982 "$stack: $count SRAM clock pins on [$tap getName]."
}
global_connect
detailed_placement
estimate_parasitics -placement

# second pass on the stacks that missed their arrival by over half a stage
set taps [::register_taps $root]
dict for {stack entries} $stacks {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [::pin_arrival [lindex $entry 0]]}]
  }
  set error [expr {$sum / [llength $entries] - $sram_target}]
  if { abs($error) < $stage / 2 } {
    continue
  }
  set input [$stack_tap($stack) findITerm A]
  set target [expr {[::pin_arrival [::clock_net_driver [$input getNet]]] - $error}]
  lassign [::nearest_tap $taps $target $stack_x($stack) $stack_y($stack) 0.2] net arrival tap_x tap_y
  if { $net ne [$input getNet] } {
    $input disconnect
    $input connect $net
    $stack_tap($stack) setLocation $tap_x $tap_y
    utl::info FLW 982 "$stack: SRAM clock pins moved to [$net getName]."
  }
}
detailed_placement
estimate_parasitics -placement
foreach entry $::macro_clock_pins {
  set iterm [lindex $entry 0]
  utl::info FLW 987 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] clocked at\
    [format %.1f [::pin_arrival $iterm]] ps against [format %.1f $register_latency] ps."
}

# port registers onto the mean
# Sign-off holds every register on a port path within 5% of the period of
# the port registers' mean clock arrival. The tree builder does not know
# them, and its arrivals spread across the tile by about 100 ps (run r19 at
# this step: 391 to 488 ps among the port registers, the reset copies of
# units 0 and 1 54 ps ahead of the mean, the broadcast registers at the east
# end 43 ps behind it). A leaf whose port registers miss the mean by more
# than PORT_LEAF_ERROR ps on average is hung on the tap that brings them
# onto it, two passes, since each move shifts the mean and the taps' loads.
proc ::port_walk_forward { net depth } {
  if { $depth > 12 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      dict set ::port_registers [$inst getName] $inst
    } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
      set output [[$inst getFirstOutput] getNet]
      if { $output ne "NULL" } {
        ::port_walk_forward $output [expr {$depth + 1}]
      }
    }
  }
}
proc ::port_walk_back { net depth } {
  if { $depth > 12 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] } {
      dict set ::port_registers [$inst getName] $inst
    } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
      set input [[$inst findITerm A] getNet]
      if { $input ne "NULL" } {
        ::port_walk_back $input [expr {$depth + 1}]
      }
    }
  }
}
# scan_en and test_mode are held in the functional mode and start no path
# there; the clock starts none either
set ::port_registers [dict create]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || [$bterm getName] in {scan_en test_mode} } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    ::port_walk_forward $net 0
  } else {
    ::port_walk_back $net 0
  }
}
proc ::port_arrivals { } {
  set arrivals [dict create]
  dict for {name inst} $::port_registers {
    dict set arrivals $name [::pin_arrival [$inst findITerm CLK]]
  }
  return $arrivals
}
proc ::mean_of { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}
proc ::report_port_spread { label } {
  set arrivals [::port_arrivals]
  set values [dict values $arrivals]
  set mean [::mean_of $values]
  set order [lsort -stride 2 -index 1 -real $arrivals]
  foreach {name arrival} [concat [lrange $order 0 5] [lrange $order end-5 end]] {
    utl::info FLW 998 [format "  %s %+.1f ps on %s" $name [expr {$arrival - $mean}] \
      [[[[dict get $::port_registers $name] findITerm CLK] getNet] getName]]
  }
  set sorted [lsort -real $values]
  utl::info FLW 995 [format "%s: %d port registers, mean %.1f ps, from %+.1f to %+.1f ps" $label \
    [llength $values] $mean [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
  return $mean
}
set port_limit $::env(PORT_LEAF_ERROR)
for {set pass 1} {$pass <= 2} {incr pass} {
  set port_mean [::report_port_spread "port registers before pass $pass"]
  set arrivals [::port_arrivals]
  set leaves [dict create]
  dict for {name inst} $::port_registers {
    set net [[$inst findITerm CLK] getNet]
    if { $net ne "NULL" } {
      dict lappend leaves [$net getName] [expr {[dict get $arrivals $name] - $port_mean}]
    }
  }
  set taps [::register_taps $root]
  # nets of the register tree: its root and the outputs of its buffers. A
  # leaf fed from elsewhere is behind a clock gate, and on a register tap it
  # would lose its gate: r37's tile moved a leaf of a flag FIFO entry's gated
  # clock, two of whose registers begin scan chains, onto the register tree,
  # and sign-off's equivalence check found 10 of the entry's registers
  # loading on every cycle. Such a leaf may only move up its own gate's
  # tree, as far as the gate's output.
  set tree_nets [dict create [$root getName] 1]
  foreach tap $taps {
    dict set tree_nets [[lindex $tap 0] getName] 1
  }
  set moved 0
  # one moved leaf a tap in each pass, since each adds its wire to the tap,
  # and no leaf that moves serves as a tap, which would chain them
  set used [dict create]
  set moving [dict create]
  dict for {leaf errors} $leaves {
    if { abs([::mean_of $errors]) >= $port_limit } {
      dict set moving $leaf 1
    }
  }
  set taps [lmap tap $taps {expr {[dict exists $moving [[lindex $tap 0] getName]] ? [continue] : $tap}}]
  dict for {leaf errors} $leaves {
    set error [::mean_of $errors]
    if { abs($error) < $port_limit } {
      continue
    }
    set driver [::clock_net_driver [$block findNet $leaf]]
    if { $driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set input [[$driver getInst] findITerm A]
    set feed [$input getNet]
    if { $feed eq "NULL" } {
      continue
    }
    if { ![dict exists $tree_nets [$feed getName]] } {
      # the nets above the leaf in its gate's tree, up to the gate's output,
      # each with the arrival at its driver
      set above {}
      set net $feed
      set gated 0
      for {set depth 0} {$depth < 8} {incr depth} {
        set up [::clock_net_driver $net]
        if { $up eq "" } {
          break
        }
        set up_master [[[$up getInst] getMaster] getName]
        if { [string match ICG* $up_master] } {
          set gated 1
          break
        }
        if { ![string match BUF* $up_master] } {
          break
        }
        set net [[[$up getInst] findITerm A] getNet]
        if { $net eq "NULL" || [::clock_net_driver $net] eq "" } {
          break
        }
        set net_driver [::clock_net_driver $net]
        lassign [$net_driver getAvgXY] found up_x up_y
        lappend above [list $net [::pin_arrival $net_driver] $up_x $up_y]
      }
      set target [expr {[::pin_arrival [::clock_net_driver $feed]] - $error}]
      lassign [$input getAvgXY] found x y
      set best [expr {$gated && [llength $above] ? [::nearest_tap $above $target $x $y 2.0] : ""}]
      if { $best ne "" && abs([lindex $best 1] - $target) < abs($error) - $port_limit / 2 } {
        lassign $best net arrival
        $input disconnect
        $input connect $net
        utl::info FLW 999 [format "%s: port registers %+.1f ps from the mean, behind a clock gate, from %s to %s of its gate's tree (%.1f ps for %.1f)" \
          $leaf $error [$feed getName] [$net getName] $arrival $target]
        incr moved
      } else {
        utl::info FLW 999 [format "%s: port registers %+.1f ps from the mean, behind a clock gate, not moved" $leaf $error]
      }
      continue
    }
    set target [expr {[::pin_arrival [::clock_net_driver $feed]] - $error}]
    lassign [$input getAvgXY] found x y
    # no tap below the moved buffer, which would close a loop
    set below [dict create $leaf 1]
    set pending [list [$block findNet $leaf]]
    while { [llength $pending] } {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [::clock_loads $net] {
        set output [[$iterm getInst] getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" && ![dict exists $below [[$output getNet] getName]] } {
          dict set below [[$output getNet] getName] 1
          lappend pending [$output getNet]
        }
      }
    }
    set candidates [lmap tap $taps {expr {[dict exists $below [[lindex $tap 0] getName]] ? [continue] : $tap}}]
    set candidates [lmap tap $candidates {expr {[dict exists $used [[lindex $tap 0] getName]] ? [continue] : $tap}}]
    lassign [::nearest_tap $candidates $target $x $y 2.0] net arrival tap_x tap_y
    if { $net ne $feed && abs($arrival - $target) < abs($error) - $port_limit / 2 } {
      $input disconnect
      $input connect $net
      dict set used [$net getName] 1
      utl::info FLW 997 [format "%s: port registers %+.1f ps from the mean, from %s to %s (%.1f ps for %.1f, %.1f um)" \
        $leaf $error [$feed getName] [$net getName] $arrival $target \
        [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($micron)}]]
      incr moved
    }
  }
  utl::info FLW 996 "pass $pass: $moved leaves of port registers hung on another tap."
  estimate_parasitics -placement
}
set port_mean [::report_port_spread "port registers after the moves"]

# registers clocked early
# Registers named in EARLY_CLOCK_REGISTERS (patterns of instance names) get
# a leaf buffer of their own, fed from the tap that lands them
# EARLY_CLOCK_LEAD ps ahead of the registers' mean arrival. In r37's second
# tile this step's estimate put the query length register's leaf 7 ps behind
# the mean, but sign-off read it 54 ps behind the port registers' mean at
# the slow corner (446 ps against 392) once routed, while the extension
# units' gated clocks that capture its paths came out at 362 ps, and its
# paths through its fanout to the four units were the worst in setup.
if { [info exists ::env(EARLY_CLOCK_REGISTERS)] && [string trim $::env(EARLY_CLOCK_REGISTERS)] ne "" } {
  set early {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(EARLY_CLOCK_REGISTERS) {
      if { [string match $pattern $name] } {
        lappend early [$inst findITerm CLK]
        break
      }
    }
  }
  if { ![llength $early] } {
    utl::error FLW 905 "EARLY_CLOCK_REGISTERS matches no register: $::env(EARLY_CLOCK_REGISTERS)"
  }
  set register_latency [::register_latency]
  set taps [::register_taps $root]
  set sum_x 0
  set sum_y 0
  set before 0.0
  foreach iterm $early {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    set before [expr {$before + [::pin_arrival $iterm]}]
  }
  set count [llength $early]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set early_target [expr {$register_latency - $::env(EARLY_CLOCK_LEAD)}]
  lassign [::nearest_tap $taps [expr {$early_target - $stage}] $x $y 1.0] tap arrival tap_x tap_y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_early_0]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block clknet_early_0]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $early {
    $iterm disconnect
    $iterm connect $net
  }
  detailed_placement
  estimate_parasitics -placement
  set after 0.0
  foreach iterm $early {
    set after [expr {$after + [::pin_arrival $iterm]}]
  }
  utl::info FLW 905 [format "%d registers clocked early on %s: %.1f ps before, %.1f ps now, against %.1f ps" \
    $count [$tap getName] [expr {$before / $count}] [expr {$after / $count}] $early_target]
}

source $::env(FLOW_SCRIPTS)/cts_scan_order.tcl

# clock drivers off the rails' dead ends
# The M2 rails reach the M5 straps through vias only where a strap crosses a
# row. Between a row's end at a macro's halo or the core's edge and the first
# strap, a rail is fed from one side only, up to 5 um away. r37's second tile
# had its level-one clock buffer and an SRAM tap buffer, both BUFx12, side by
# side in such an end beside unit 1's bank, and sign-off's static drop on VSS
# read 7.4 mV there (1.057%, against 0.23 mV on average). Each clock driver
# whose centre lies in a dead end moves to the row's side of that first strap.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M5" } {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
}
if { ![llength $straps] } {
  utl::error FLW 908 "no M5 straps found for the clock drivers' supply check"
}
set clock_moved 0
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if { $output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" } {
    continue
  }
  if { [[$inst getMaster] isBlock] || [string match clkload* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  set old_x [$box xMin]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $centre_y < [$row_box yMin] || $centre_y >= [$row_box yMax] ||
         $centre_x < [$row_box xMin] || $centre_x >= [$row_box xMax] } {
      continue
    }
    set first ""
    set last ""
    foreach strap $straps {
      lassign $strap strap_x strap_low strap_high
      if { $strap_x <= [$row_box xMin] || $strap_x >= [$row_box xMax] ||
           $strap_low > [$row_box yMin] || $strap_high < [$row_box yMax] } {
        continue
      }
      set first [expr {$first eq "" ? $strap_x : min($first, $strap_x)}]
      set last [expr {$last eq "" ? $strap_x : max($last, $strap_x)}]
    }
    if { $first eq "" } {
      break
    }
    set step [expr {$micron / 5}]
    if { $centre_x < $first } {
      $inst setLocation [expr {$first + $step}] [$box yMin]
    } elseif { $centre_x > $last } {
      $inst setLocation [expr {$last - $step - [$box getDX]}] [$box yMin]
    } else {
      break
    }
    utl::info FLW 908 [format "%s moved off a rail's dead end, from x %.3f to %.3f um" [$inst getName] \
      [expr {$old_x / double($micron)}] [expr {[[$inst getBBox] xMin] / double($micron)}]]
    incr clock_moved
    break
  }
}
utl::info FLW 908 "$clock_moved clock drivers moved off the rails' dead ends."
detailed_placement

# repair against the tree
# The port budgets follow the registers' arrival, which the gates and SRAMs
# have moved, so the SDC is read once more.
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
# hold delay cells
# fakeram inputs need 50 ps of hold at every corner. The platform bars the HB
# delay cells with its *xp* pattern, and they are freed for this repair, since
# one of them replaces several buffers.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
