# clock taps of the top, balanced again on the routed parasitics
# Sourced by the ECO round (ECO_CLOCK_TCL) once the routed database's own
# extraction and the project SDC are read, ahead of repair.
#
# The tree step (top_clock_balance.tcl) sets the delay cells ahead of each
# tap and each tile pin buffer against the placement estimate of the trunk.
# The routed branches differ from that estimate by up to about 90 ps between
# stretches (runs r25 and r26), and the hops between stretches missed setup
# by that skew and its derates. Here each tile pin buffer is brought to the
# latest tile pin again, and each tap to its tile's pin plus the tile's mean
# register clock arrival, as the tree step aims, but on the extracted wires.
#
# Only the delay cells change: a cell is added between the last delay cell
# and its tap, or a delay cell fed by another delay cell takes the next
# smaller or larger size. The nets so changed join a stack of delay cells at
# the tap and are a few microns long; no branch of the trunk loses its wires.
# A tap or pin buffer with no delay cell ahead of it is left as it is and
# reported. Every figure is the slow corner's, as in the tree step.

set eco_taps_block [ord::get_db_block]
set eco_taps_sizes {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco_taps_tolerance 6.0
set ::eco_taps_added 0
set ::eco_taps_resized 0

# slow-corner arrival of a rising clock at a pin, in ps, once timing is
# up to date
proc ::eco_taps_arrival { pin clock } {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times $clock slow] } {
    utl::error FLW 962 "no slow-corner arrival of $clock at [get_full_name $pin]"
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# register clock pins below a net, through buffers and clock gates
proc ::eco_taps_sinks { net } {
  set pins {}
  set nets [list $net]
  while { [llength $nets] } {
    set current [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match BUF* $master] || [string match ICG* $master] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } elseif { [[$inst getMaster] isSequential] } {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc ::eco_taps_mean { pins clock } {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::eco_taps_arrival $pin $clock]}]
  }
  return [expr {$total / [llength $pins]}]
}

# the driver of a net, or "" when it has none
proc ::eco_taps_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc ::eco_taps_is_delay { inst } {
  return [expr {$inst ne "" && [string match HB*xp67_ASAP7_75t_L [[$inst getMaster] getName]]}]
}

# the delay cells ahead of an instance's input A, nearest first, up to a
# branch: a delay cell whose output also feeds another input clocks another
# branch too (the broadcast stage hangs on a tap's delay cells), so neither
# it nor the cells ahead of it belong to the instance. r31's round resized
# tap 5's cells above the stage's branch and moved the stage with the tap.
proc ::eco_taps_chain { inst } {
  set chain {}
  set current $inst
  while { 1 } {
    set net [[$current findITerm A] getNet]
    set driver [::eco_taps_driver $net]
    if { ![::eco_taps_is_delay $driver] } {
      return $chain
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 1 } {
      return $chain
    }
    lappend chain $driver
    set current $driver
  }
}

# whether an instance hangs on a branch of another's delay cells
proc ::eco_taps_on_branch { inst } {
  set chain [::eco_taps_chain $inst]
  set top [expr {[llength $chain] ? [lindex $chain end] : $inst}]
  return [::eco_taps_is_delay [::eco_taps_driver [[$top findITerm A] getNet]]]
}

# resizable delay cells: those fed by another delay cell
proc ::eco_taps_resizable { inst } {
  set cells {}
  foreach cell [::eco_taps_chain $inst] {
    if { [::eco_taps_is_delay [::eco_taps_driver [[$cell findITerm A] getNet]]] } {
      lappend cells $cell
    }
  }
  return $cells
}

proc ::eco_taps_size_index { cell } {
  return [lsearch -exact $::eco_taps_sizes [[$cell getMaster] getName]]
}

proc ::eco_taps_resize { cell index } {
  replace_cell [$cell getName] [lindex [get_lib_cells */[lindex $::eco_taps_sizes $index]] 0]
}

# a delay cell between the instance's input and the last delay cell ahead of it
proc ::eco_taps_add { inst } {
  set name [$inst getName]
  insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $::eco_taps_sizes 0]] 0] \
    -load_pins [get_pins $name/A] -buffer_name eco_tap_delay_$::eco_taps_added \
    -net_name eco_tap_delay_net_$::eco_taps_added
  incr ::eco_taps_added
}

# brings the measure of an instance to its target by its delay cells, one
# step at a time; a step that does not bring it closer is undone (a resize)
# or not taken (an added cell, when it would overshoot by more than it gains)
proc ::eco_taps_tune { inst clock pins target } {
  set name [$inst getName]
  set start [::eco_taps_mean $pins $clock]
  set now $start
  set steps 0
  set added_delay ""
  while { $steps < 24 } {
    set error [expr {$now - $target}]
    if { abs($error) <= $::eco_taps_tolerance } {
      break
    }
    set chain [::eco_taps_chain $inst]
    if { ![llength $chain] && !($error < 0 && [::eco_taps_on_branch $inst]) } {
      utl::warn FLW 963 "$name has no delay cell ahead of it and stays [format %+.1f $error] ps from its target"
      break
    }
    set resizable [::eco_taps_resizable $inst]
    set cell ""
    if { $error < 0 } {
      # early: a larger size on the smallest resizable cell, else a new cell
      set best 99
      foreach candidate $resizable {
        set index [::eco_taps_size_index $candidate]
        if { $index >= 0 && $index < [llength $::eco_taps_sizes] - 1 && $index < $best } {
          set best $index
          set cell $candidate
        }
      }
      if { $cell eq "" } {
        if { $added_delay ne "" && -$error < $added_delay / 2 } {
          break
        }
        ::eco_taps_add $inst
        set after [::eco_taps_mean $pins $clock]
        set added_delay [expr {$after - $now}]
        set now $after
        incr steps
        continue
      }
      set step 1
    } else {
      # late: a smaller size on the largest resizable cell
      set best -1
      foreach candidate $resizable {
        set index [::eco_taps_size_index $candidate]
        if { $index > 0 && $index > $best } {
          set best $index
          set cell $candidate
        }
      }
      if { $cell eq "" } {
        utl::warn FLW 964 "$name has no delay cell left to make smaller and stays [format %+.1f $error] ps from its target"
        break
      }
      set step -1
    }
    set index [::eco_taps_size_index $cell]
    ::eco_taps_resize $cell [expr {$index + $step}]
    set after [::eco_taps_mean $pins $clock]
    if { abs($after - $target) >= abs($error) } {
      ::eco_taps_resize $cell $index
      set now [::eco_taps_mean $pins $clock]
      break
    }
    incr ::eco_taps_resized
    set now $after
    incr steps
  }
  utl::info FLW 965 "$name: [format %.1f $start] ps to [format %.1f $now] ps against [format %.1f $target] ps, $steps steps"
  return [list $start $now]
}

# the tile's mean register clock arrival behind its pin, from its view
set insertion_file $::env(TILE_VIEWS)/sxt_tile_slow.insertion
if { ![file exists $insertion_file] } {
  utl::error FLW 966 "no mean register clock arrival in $insertion_file"
}
set channel [open $insertion_file]
set insertion [string trim [read $channel]]
close $channel
if { ![string is double -strict $insertion] } {
  utl::error FLW 966 "unreadable mean register clock arrival '$insertion' in $insertion_file"
}

# tile pins: each pin buffer to the latest pin
set tile_pins {}
foreach inst [$eco_taps_block getInsts] {
  if { [[$inst getMaster] getName] eq "sxt_tile" } {
    set pin [get_pins "[$inst getName]/clk_core"]
    set net [[$inst findITerm clk_core] getNet]
    set buffer ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "" } {
      utl::error FLW 967 "no clock buffer drives [$inst getName]/clk_core"
    }
    lassign [[$inst getBBox] xMin] x
    lappend tile_pins [list $x $inst $pin $buffer]
  }
}
if { ![llength $tile_pins] } {
  utl::error FLW 967 "no tile instance in the top"
}
set tile_pins [lsort -integer -index 0 $tile_pins]
set latest 0.0
foreach entry $tile_pins {
  set latest [expr {max($latest, [::eco_taps_mean [list [lindex $entry 2]] clk_core])}]
}
set spread_before {}
set spread_after {}
foreach entry $tile_pins {
  lassign $entry x inst pin buffer
  lassign [::eco_taps_tune $buffer clk_core [list $pin] $latest] before after
  lappend spread_before [expr {$before - $latest}]
  lappend spread_after [expr {$after - $latest}]
}
utl::info FLW 968 "tile pins against the latest ([format %.1f $latest] ps): [format %.1f [tcl::mathfunc::min {*}$spread_before]] to 0 ps before, [format %.1f [tcl::mathfunc::min {*}$spread_after]] to [format %.1f [tcl::mathfunc::max {*}$spread_after]] ps after"

# taps: stretch 0 is the west end, stretch k + 1 lies under tile k, the last
# is the east end; the end stretches follow their nearest tile
set tile_count [llength $tile_pins]
set targets {}
for { set k 0 } { $k < $tile_count } { incr k } {
  dict set targets [expr {$k + 1}] [expr {[::eco_taps_mean [list [lindex $tile_pins $k 2]] clk_core] + $insertion}]
}
set errors_before {}
set errors_after {}
set tap_targets {}
foreach clock {clk_core clk_fabric} {
  set taps {}
  foreach inst [$eco_taps_block getInsts] {
    if { [regexp "^${clock}_tap_(\\d+)\$" [$inst getName] -> stretch] } {
      set pins [::eco_taps_sinks [[$inst getFirstOutput] getNet]]
      if { [llength $pins] } {
        lappend taps [list $stretch $inst $pins]
      }
    }
  }
  if { ![llength $taps] } {
    utl::error FLW 969 "no $clock tap with registers below it"
  }
  if { $clock eq "clk_fabric" } {
    # the west and east port registers to the same time, the latest
    set fabric_target 0.0
    foreach entry $taps {
      set fabric_target [expr {max($fabric_target, [::eco_taps_mean [lindex $entry 2] clk_fabric])}]
    }
  }
  foreach entry [lsort -integer -index 0 $taps] {
    lassign $entry stretch inst pins
    if { $clock eq "clk_core" } {
      set nearest [expr {max(1, min($tile_count, $stretch))}]
      set target [dict get $targets $nearest]
    } else {
      set target $fabric_target
    }
    lassign [::eco_taps_tune $inst $clock $pins $target] before after
    lappend errors_before [expr {$before - $target}]
    lappend errors_after [expr {$after - $target}]
    if { $clock eq "clk_core" } {
      dict set tap_targets [$inst getName] [list $inst $pins $target]
    }
  }
}

# the broadcast stage, on its own clock buffer off a tap's delay cells
# (top_clock_balance.tcl), is brought again to the time that balances its
# worst setup slack into and out of its registers, at most 60 ps before its
# tap's target and not after it, as the tree step aims on the placement
# estimate. Its own delay cells, between the branch and its buffer, are
# tuned first. While it is still late, the tap's delay cells ahead of the
# branch, which clock both, are made smaller, and the tap is then brought
# back to its target by its own cells below the branch.
set stage_buffer [$eco_taps_block findInst clk_core_bcast_stage]
if { $stage_buffer eq "NULL" } {
  utl::error FLW 970 "no clock buffer clk_core_bcast_stage for the broadcast stage"
}
set stage_pins [::eco_taps_sinks [[$stage_buffer getFirstOutput] getNet]]
if { [llength $stage_pins] != 8 } {
  utl::error FLW 970 "clk_core_bcast_stage clocks [llength $stage_pins] registers, not 8"
}
set stage_chain [::eco_taps_chain $stage_buffer]
set stage_top [expr {[llength $stage_chain] ? [lindex $stage_chain end] : $stage_buffer}]
set branch_net [[$stage_top findITerm A] getNet]
# the tap whose delay cells carry the branch, and its cells from the branch up
set stage_tap ""
dict for {name entry} $tap_targets {
  set shared {}
  set net [[[lindex $entry 0] findITerm A] getNet]
  set on_branch 0
  while { 1 } {
    if { $net eq $branch_net } {
      set on_branch 1
    }
    set driver [::eco_taps_driver $net]
    if { ![::eco_taps_is_delay $driver] } {
      break
    }
    if { $on_branch } {
      lappend shared $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  if { $on_branch } {
    set stage_tap $name
    break
  }
}
if { $stage_tap eq "" } {
  utl::error FLW 970 "the broadcast stage hangs on no clk_core tap's delay cells"
}
lassign [dict get $tap_targets $stage_tap] tap_inst tap_pins tap_target
set stage_data {}
foreach pin $stage_pins {
  lappend stage_data {*}[get_pins -of_objects [$pin instance] -filter "lib_pin_name==D"]
}
set stage_cells [lmap pin $stage_pins {$pin instance}]
set slack_in [get_property [lindex [find_timing_paths -path_delay max -to $stage_data] 0] slack]
set slack_out [get_property [lindex [find_timing_paths -path_delay max -from $stage_cells] 0] slack]
if { ![string is double -strict $slack_in] || ![string is double -strict $slack_out] } {
  utl::error FLW 970 "no setup slack into or out of the broadcast stage"
}
set stage_now [::eco_taps_mean $stage_pins clk_core]
set stage_offset [expr {$tap_target - ($stage_now - ($slack_in - $slack_out) / 2.0)}]
set stage_offset [expr {min(60.0, max(0.0, $stage_offset))}]
set stage_target [expr {$tap_target - $stage_offset}]
utl::info FLW 971 "broadcast stage: setup [format %.1f $slack_in] ps in and [format %.1f $slack_out] ps out at\
  [format %.1f $stage_now] ps, aimed [format %.1f $stage_offset] ps before $stage_tap's [format %.1f $tap_target] ps"
lassign [::eco_taps_tune $stage_buffer clk_core $stage_pins $stage_target] stage_before stage_after
set shared_resized 0
while { $stage_after - $stage_target > $::eco_taps_tolerance } {
  set cell ""
  set best 0
  foreach candidate $shared {
    set index [::eco_taps_size_index $candidate]
    if { $index > $best } {
      set best $index
      set cell $candidate
    }
  }
  if { $cell eq "" } {
    utl::warn FLW 972 "broadcast stage: no shared delay cell left to make smaller, [format %+.1f [expr {$stage_after - $stage_target}]] ps from its target"
    break
  }
  ::eco_taps_resize $cell [expr {$best - 1}]
  set now [::eco_taps_mean $stage_pins clk_core]
  if { abs($now - $stage_target) >= abs($stage_after - $stage_target) } {
    ::eco_taps_resize $cell $best
    set stage_after [::eco_taps_mean $stage_pins clk_core]
    break
  }
  incr ::eco_taps_resized
  incr shared_resized
  set stage_after $now
}
if { $shared_resized } {
  ::eco_taps_tune $tap_inst clk_core $tap_pins $tap_target
}
utl::info FLW 971 "broadcast stage: [format %.1f $stage_before] ps to [format %.1f $stage_after] ps against\
  [format %.1f $stage_target] ps, $shared_resized shared delay cells of $stage_tap made smaller"
utl::info FLW 968 "taps against their targets: [format %.1f [tcl::mathfunc::min {*}$errors_before]] to [format %.1f [tcl::mathfunc::max {*}$errors_before]] ps before, [format %.1f [tcl::mathfunc::min {*}$errors_after]] to [format %.1f [tcl::mathfunc::max {*}$errors_after]] ps after; $::eco_taps_added delay cells added, $::eco_taps_resized resized"
