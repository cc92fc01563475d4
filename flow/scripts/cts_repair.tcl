# macro clock pins onto the register tree
# An SRAM clock pin loads as much as fifty flip-flops, so each pin gets a
# buffer of its own beside it, a sibling of the nearest leaf buffer that
# clocks flip-flops. It copies that buffer's cell and input net, and the
# SRAM is clocked with the registers around it. Leaves behind a clock gate
# are never chosen, because the walk stops at any cell that is not a buffer.
proc ::clock_leaf_drivers { net } {
  set leaves {}
  set below {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { ![string match "BUF*" [$master getName]] } {
      continue
    }
    set output [[$iterm getInst] getFirstOutput]
    if { $output ne "NULL" && [$output getNet] ne "NULL" } {
      lappend below [$output getNet]
    }
  }
  foreach child $below {
    lappend leaves {*}[::clock_leaf_drivers $child]
  }
  if { [llength $leaves] } {
    return $leaves
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$master isSequential] && ![string match "ICG*" [$master getName]] } {
      return [list $net]
    }
  }
  return {}
}

proc ::net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if { ![info exists ::macro_clock_pins] } {
  set ::macro_clock_pins {}
}
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [::clock_leaf_drivers [$block findNet $root_name]] {
    set driver [::net_driver $leaf]
    if { $driver eq "" } {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $driver
      set best_distance $distance
    }
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set name "clkbuf_macro_$index"
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set macro_box [[$iterm getInst] getBBox]
  $buffer setLocation [expr {[$macro_box xMin] - 3 * $micron}] $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  utl::info FLW 982 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name\
    beside [$leaf_buffer getName], [format %.1f [expr {double($best_distance) / $micron}]] um away."
  incr index
}
global_connect

# repair against the tree
# The port budgets count from the registers' mean clock arrival, so the SDC
# is read again now that the tree exists. The flow has unset SDC_FILE by
# this step, and the path comes in PROJECT_SDC.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement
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
