# tap delays of the top's clock trunks
# Each tile's registers see clk_core one tile insertion delay after its pin,
# which the tile's abstract gives as the mean clock arrival at its registers
# at SS. The top's registers under each tile are moved to the same time by
# delay cells ahead of their tap, and the end stretches follow their nearest
# tile. clk_fabric's west and east taps are brought to the same time, so that
# the ingress and egress port registers meet the port-skew rule.

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc ::tile_insertion_ps {} {
  set name $::env(TILE_VIEWS)/sxt_tile_slow.insertion
  if { ![file exists $name] } {
    utl::error FLW 984 "no mean register clock arrival in $name"
  }
  set file [open $name]
  set value [string trim [read $file]]
  close $file
  if { ![string is double -strict $value] } {
    utl::error FLW 984 "unreadable mean register clock arrival '$value' in $name"
  }
  return $value
}

# slow-corner arrival of a rising clock at a pin, in ps
proc ::pin_arrival_ps { pin clock } {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if { ![dict exists $times $clock slow] } {
    return ""
  }
  return [expr {[dict get $times $clock slow] * 1e12}]
}

# mean arrival at the register clock pins below a net, through buffers and
# clock gates
proc ::mean_below_ps { net clock } {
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
  set times {}
  foreach pin $pins {
    set time [::pin_arrival_ps $pin $clock]
    if { $time ne "" } {
      lappend times $time
    }
  }
  if { ![llength $times] } {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# one delay cell ahead of a tap buffer
proc ::delay_tap { tap_name index { master HB4xp67_ASAP7_75t_L } } {
  set block [ord::get_db_block]
  set tap [$block findInst $tap_name]
  set input [$tap findITerm A]
  set net [$input getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${tap_name}_delay_$index]
  $cell setLocation {*}[$tap getLocation]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  set delayed [odb::dbNet_create $block ${tap_name}_delay_${index}_net]
  $delayed setSigType CLOCK
  [$cell findITerm Y] connect $delayed
  $input disconnect
  $input connect $delayed
}

# delays a tap until the mean below it reaches the target, within half a cell
proc ::balance_tap { clock tap_name target } {
  set block [ord::get_db_block]
  set tap_net [[[$block findInst $tap_name] getFirstOutput] getNet]
  set added 0
  while { $added < 40 } {
    estimate_parasitics -placement
    set mean [::mean_below_ps $tap_net $clock]
    if { $mean eq "" || $mean >= $target - 20 } {
      break
    }
    ::delay_tap $tap_name $added
    incr added
  }
  utl::info FLW 985 "$tap_name: $added delay cells, mean [format %.0f $mean] ps against [format %.0f $target] ps"
}

# far leaf sinks
# The tree builder can hang a lone register on a leaf buffer far away (90 um,
# with 72 ps of clock slew against the 60 ps limit). Each register more than
# 40 um from its leaf buffer gets a copy of that buffer beside it, on the same
# input net.
set micron [$block getDbUnitsPerMicron]
set far 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set leaf ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set leaf [$iterm getInst]
    }
  }
  if { $leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] } {
    continue
  }
  lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
  set parent [[$leaf findITerm A] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![[$inst getMaster] isSequential] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if { $distance <= 40 * $micron } {
      continue
    }
    set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_far_$far]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set output [odb::dbNet_create $block clknet_far_$far]
    $output setSigType CLOCK
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    utl::info FLW 978 "[$inst getName] on clkbuf_far_$far beside it,\
      [format %.1f [expr {double($distance) / $micron}]] um from [$leaf getName]."
    incr far
  }
}

# tile pins
# The trunk reached the east tiles' pins up to 90 ps ahead of the west
# tiles', and the taps that follow each tile carried that skew to the top's
# registers. The east end's port registers then ran 78 ps ahead of the mean
# (run r15). Each tile's pin buffer is delayed to the latest pin, by the
# smallest delay cell, since one HB4xp67 overshot by up to 40 ps.
# Every pin buffer first gets one delay cell, the latest pins too, since the
# ECO round retunes a pin only through a delay cell ahead of its buffer: r30's
# round found tiles 1, 2 and 3 25 to 43 ps early on the routed wires and
# could not move them.
global_connect
foreach entry $::trunk_tile_pins {
  lassign $entry stretch iterm
  foreach load [[$iterm getNet] getITerms] {
    if { [$load isOutputSignal] } {
      ::delay_tap [[$load getInst] getName] first HB1xp67_ASAP7_75t_L
    }
  }
}
estimate_parasitics -placement
set pin_arrivals {}
foreach entry $::trunk_tile_pins {
  lassign $entry stretch iterm
  set pin [get_pins "[[$iterm getInst] getName]/clk_core"]
  lappend pin_arrivals [list [::pin_arrival_ps $pin clk_core] $iterm]
}
set latest [lindex [lsort -real -index 0 $pin_arrivals] end 0]
foreach entry $pin_arrivals {
  set iterm [lindex $entry 1]
  set pin [get_pins "[[$iterm getInst] getName]/clk_core"]
  set buffer ""
  foreach load [[$iterm getNet] getITerms] {
    if { [$load isOutputSignal] } {
      set buffer [[$load getInst] getName]
    }
  }
  set added 0
  while { $buffer ne "" && $added < 12 && [::pin_arrival_ps $pin clk_core] < $latest - 8 } {
    ::delay_tap $buffer $added HB1xp67_ASAP7_75t_L
    incr added
    estimate_parasitics -placement
  }
  utl::info FLW 986 "[[$iterm getInst] getName]: $added delay cells, pin at [format %.0f [::pin_arrival_ps $pin clk_core]] ps against [format %.0f $latest] ps"
}

set insertion [::tile_insertion_ps]
set targets {}
foreach entry $::trunk_tile_pins {
  lassign $entry stretch iterm
  set pin [get_pins "[[$iterm getInst] getName]/clk_core"]
  dict set targets $stretch [expr {[::pin_arrival_ps $pin clk_core] + $insertion}]
}
set first [lindex [lsort -integer [dict keys $targets]] 0]
set last [lindex [lsort -integer [dict keys $targets]] end]

foreach entry $::trunk_taps {
  lassign $entry clock stretch tap_net
  if { $clock ne "clk_core" } {
    continue
  }
  set nearest [expr {$stretch < $first ? $first : ($stretch > $last ? $last : $stretch)}]
  ::balance_tap clk_core [string range $tap_net 0 end-4] [dict get $targets $nearest]
}

# the same holds for clk_fabric's taps: the latest had no delay cell, and
# r30's round left clk_fabric_tap_0 as it was
foreach entry $::trunk_taps {
  lassign $entry clock stretch tap_net
  if { $clock eq "clk_fabric" } {
    ::delay_tap [string range $tap_net 0 end-4] first HB1xp67_ASAP7_75t_L
  }
}
estimate_parasitics -placement
set fabric {}
foreach entry $::trunk_taps {
  lassign $entry clock stretch tap_net
  if { $clock eq "clk_fabric" } {
    lappend fabric [list [::mean_below_ps [$block findNet $tap_net] clk_fabric] [string range $tap_net 0 end-4]]
  }
}
set latest [lindex [lsort -real -index 0 $fabric] end 0]
foreach entry $fabric {
  ::balance_tap clk_fabric [lindex $entry 1] $latest
}

# repair against the tree
# The tile's tree hook moves leaves, gates and SRAM stacks of a flat netlist,
# none of which the top has, so the top repairs here on its own. The port
# budgets count from the registers' mean clock arrival, so the SDC is read
# again now that the tree exists.
global_connect
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -placement

# the broadcast stage clocked early
# The mid-strip broadcast stage drives the longest runs of the block, about
# 600 um to tile 0's and tile 7's broadcast pins, and takes its own input
# from the source at the west end, about 690 um away. On r30's routed top the
# stage's outputs missed setup at SS by 42.5 ps in sign-off (-63.6 ps in the
# flow's own timing of the same parasitics) while its data inputs had 70 to
# 190 ps to spare. Its eight registers therefore leave their tap's tree for a
# buffer of their own, fed from the input of their tap, and are clocked
# earlier than the tap by half the difference between the worst setup slack
# into their data pins and out of them, as the tree leaves them before the
# repair that follows, and by at most 60 ps. Hold out of the stage is
# repaired with the rest.
set ::bcast_stage_skew_max 60.0
proc ::stage_registers {} {
  set registers {}
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if { [string match u_bcast_symbol/* $name] || [string match u_bcast_valid/* $name] } {
      lappend registers $register
    }
  }
  return $registers
}
set stage [::stage_registers]
if { [llength $stage] != 8 } {
  utl::error FLW 987 "the broadcast stage has [llength $stage] registers, not 8"
}
set stage_data {}
foreach register $stage {
  lappend stage_data {*}[get_pins -of_objects $register -filter "lib_pin_name==D"]
}
if { [llength $stage_data] != 8 } {
  utl::error FLW 987 "the broadcast stage has [llength $stage_data] data pins, not 8"
}
set slack_in [get_property [lindex [find_timing_paths -path_delay max -to $stage_data] 0] slack]
set slack_out [get_property [lindex [find_timing_paths -path_delay max -from $stage] 0] slack]
if { ![string is double -strict $slack_in] || ![string is double -strict $slack_out] } {
  utl::error FLW 987 "no setup slack into or out of the broadcast stage"
}
set skew [expr {min($::bcast_stage_skew_max, max(0.0, ($slack_in - $slack_out) / 2.0))}]
set stage_clock_pins [lmap register $stage {get_pins -of_objects $register -filter "is_clock==1"}]
set mean 0.0
foreach pin $stage_clock_pins {
  set mean [expr {$mean + [::pin_arrival_ps $pin clk_core]}]
}
set mean [expr {$mean / 8}]
set target [expr {$mean - $skew}]
utl::info FLW 988 "broadcast stage: setup [format %.1f $slack_in] ps in and [format %.1f $slack_out] ps out,\
  clocked [format %.1f $skew] ps early, at [format %.0f $target] ps"
# the tap above the stage, and the trunk net ahead of its delay cells
set leaf_net [[[sta::sta_to_db_inst [lindex $stage 0]] findITerm CLK] getNet]
set tap ""
for { set level 0 } { $level < 12 && $tap eq "" } { incr level } {
  set driver ""
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" } {
    break
  }
  if { [regexp {^clk_core_tap_[0-9]+$} [$driver getName]] } {
    set tap $driver
  } else {
    set leaf_net [[$driver findITerm A] getNet]
  }
}
if { $tap eq "" } {
  utl::error FLW 987 "no clk_core tap above the broadcast stage"
}
# The buffer hangs on the tap's delay cells, on the latest of their nets that
# brings the stage to its target or earlier, so that the stage shares as much
# of the clock path down to the tap with its scan neighbours as it can: one
# branch of the trunk's own, ahead of the delay cells, left a run's hold
# repair at the tree with 137 ps between the stage and its neighbours at SS
# (70 ps of skew and the derates of two 460 ps branches), and the repair
# stopped on that hop at -81 ps. Delay cells ahead of the buffer then bring
# it to the target.
# the nets of the tap's input and of its delay cells' inputs, latest first
set chain_nets [list [[$tap findITerm A] getNet]]
while { 1 } {
  set driver ""
  foreach iterm [[lindex $chain_nets end] getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver eq "" || ![string match HB*xp67_ASAP7_75t_L [[$driver getMaster] getName]] } {
    break
  }
  lappend chain_nets [[$driver findITerm A] getNet]
}
# The buffer stands beside the tap's delay cells, and it drives the wire to
# the registers: placed among the registers, about 55 um away, it left that
# wire to the delay cell at the branch, a HB4xp67, which drove it at 283 ps
# on r31's routed wires and made the tap 115 ps later than the tree step's
# estimate (tap 5 came 135.5 ps late into the ECO round).
set stage_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clk_core_bcast_stage]
$stage_buffer setLocation {*}[$tap getLocation]
$stage_buffer setPlacementStatus PLACED
set stage_net [odb::dbNet_create $block clk_core_bcast_stage_net]
$stage_net setSigType CLOCK
[$stage_buffer findITerm Y] connect $stage_net
foreach register $stage {
  set iterm [[sta::sta_to_db_inst $register] findITerm CLK]
  $iterm disconnect
  $iterm connect $stage_net
}
proc ::stage_mean { pins } {
  estimate_parasitics -placement
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::pin_arrival_ps $pin clk_core]}]
  }
  return [expr {$total / [llength $pins]}]
}
set branch 0
foreach net $chain_nets {
  [$stage_buffer findITerm A] disconnect
  [$stage_buffer findITerm A] connect $net
  if { [::stage_mean $stage_clock_pins] <= $target } {
    break
  }
  incr branch
}
set added 0
while { $added < 20 } {
  set now [::stage_mean $stage_clock_pins]
  if { $now >= $target - 10 } {
    break
  }
  ::delay_tap clk_core_bcast_stage $added \
    [expr {$target - $now > 50 ? "HB4xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]
  incr added
}
utl::info FLW 989 "broadcast stage: [expr {min($branch, [llength $chain_nets] - 1)}] of the tap's delay cells left out, $added delay cells, clock at [format %.0f $now] ps against [format %.0f $target] ps ([$tap getName] [format %.0f $mean] ps)"
log_cmd estimate_parasitics -placement
# The stage's scan outputs feed their neighbours' scan inputs on the same
# nets that carry the broadcast, whose setup the repair must not worsen, so
# the repair does not delay them, and a run's hold repair at the tree stopped
# on one at -81 ps and took back its pass. Each scan input that the stage
# reaches with less than the hold margin (HOLD_SLACK_MARGIN) gets delay cells
# at the pin here, up to four; scan inputs have several hundred ps of setup.
set stage_hold_pins {}
foreach path [find_timing_paths -path_delay min -from $stage -group_path_count 100 \
                -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  set pin [get_property $path endpoint]
  if { ![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI" } {
    lappend stage_hold_pins $pin
  }
}
set stage_hold_cells 0
foreach pin $stage_hold_pins {
  for { set cells 0 } { $cells < 4 } { incr cells } {
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if { ![string is double -strict $hold] || $hold >= $::env(HOLD_SLACK_MARGIN)
         || ![string is double -strict $setup] || $setup < 200 } {
      break
    }
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB4xp67_ASAP7_75t_L] 0] -load_pins $pin \
      -buffer_name bcast_stage_scan_hold_$stage_hold_cells -net_name bcast_stage_scan_hold_net_$stage_hold_cells
    incr stage_hold_cells
  }
  utl::info FLW 990 "broadcast stage: [get_full_name $pin] hold [format %.1f [get_property $pin slack_min]] ps after $cells delay cells"
}
log_cmd estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
# the platform bars the HB delay cells with its *xp* pattern, and they are
# freed for hold repair, since one replaces several buffers
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper
detailed_placement
check_placement -verbose
log_cmd estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
