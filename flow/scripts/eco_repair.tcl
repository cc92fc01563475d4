# timing and slew repair on the routed database
# The final database is repaired with the parasitics extracted from its own
# wires: slews and loads first, then setup and hold at both corners. Only new
# and resized cells are legalized, the wires of every net that touches one
# are removed, and only those nets are routed again. The result is the next
# stage's fill database, so the flow's final report and GDS steps run on it
# unchanged. With nothing to repair, the round writes no database and the
# final one stands. Detailed routing runs in a session of its own
# (ECO_ROUTE_SCRIPT), so that a router that stops can be started again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db {*}[hier_options] $::env(RESULTS_DIR)/6_final.odb
if { [info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne "" } {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set eco_results $::env(ECO_RESULTS_DIR)
file mkdir $eco_results

# parasitics of the routed wires, one extraction for both corners
# The flow's extraction holds the same resistances and capacitances as
# sign-off's own, net for net.
proc read_parasitics { } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
  }
}
read_parasitics

# port budgets
# The final SDC keeps the reference pins that the tree step chose. Sign-off
# chooses them again on the routed layout at each corner, so the project SDC
# is read here in the same way. A load that the SDC sets is timed wrongly
# until the parasitics are read again.
set ::clock_tree_built 1
log_cmd read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
read_parasitics
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# parasitics of new and changed nets
# Read parasitics give the resizer no source of its own: it then cannot
# buffer (RSZ-0075), and it times every new net without wire, which let r20's
# round clone a gate 45 um away from its input and miss by 30 ps more. The
# placement source estimates only the nets that the round changes. Those nets
# are routed again, and r20's rerouted nets over 60 um extracted at 36.8 ohm
# and 0.169 fF per um, vias included, against the flow's 25 ohm, so the
# estimate takes that resistance.
set_wire_rc -signal -resistance 3.68E-02 -capacitance 1.725E-01
est::set_parasitics_src placement

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
global_route -start_incremental

# a level's own edits on the routed parasitics ahead of repair, such as the
# top's clock taps (ECO_CLOCK_TCL); the cells that it adds or resizes count
# as changed, so their nets are routed again with the rest
if { [info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne "" } {
  source $::env(ECO_CLOCK_TCL)
}
repair_design_helper

# setup is repaired with 10 ps to spare, or ECO_SETUP_SLACK_MARGIN. Sign-off
# read r20's repaired rec_valid path 7.7 ps worse than the round had left it,
# and the trial of this round's endpoints up to 6.6 ps worse, from the
# rerouted nets and from clock nets that the detailed router moved. At the
# top, r28's round left +12.6 ps and sign-off read -9.0 ps.
# hold is repaired to the 5 ps that flat timing across the hierarchy reads
# worse inside the top than the block alone. The build's larger margin
# absorbs routing, and an endpoint left between the two is not worth a
# reroute.
if { [info exists ::env(ECO_SETUP_SLACK_MARGIN)] } {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_SLACK_MARGIN)
} else {
  set ::env(SETUP_SLACK_MARGIN) 10
}
set ::env(HOLD_SLACK_MARGIN) 5

# repair_timing switches a database whose nets all have wires to the global
# router's parasitics, which this session does not hold for untouched nets
# (RSZ-0074), so the check is answered for the placement source meanwhile
rename design_is_routed eco_design_is_routed
proc design_is_routed { args } {
  return 0
}
# repair removes no buffer. Removing one merges the global routes of its
# two nets, which the incremental router takes from the routed database's
# guides, and the merge found no segment at the buffer's pin on the tile of
# run r37 (GRT-0703), which stopped the round at its first move.
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper
rename design_is_routed {}
rename eco_design_is_routed design_is_routed

# hold endpoints left by repair (RSZ-0064) get a delay cell at the pin
# when their setup slack can carry it. HB1xp67 takes about 41 ps at the
# slow corner with its input wire, and tile_number[1], whose input port
# path repair leaves in every round, has about 100 ps.
# The endpoints are all read before the first cell goes in: a path end
# read after insert_buffer has changed the netlist points into the old
# timing graph, and reading it crashed OpenSTA (r29's trial, at the second
# of several endpoints; earlier rounds had one endpoint each).
set hold_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_L] 0]
set hold_count 0
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max $::env(HOLD_SLACK_MARGIN)] {
  lappend hold_pins [get_property $path endpoint]
}
foreach pin $hold_pins {
  if { [get_property $pin is_port] || [sta::is_clock $pin] } {
    continue
  }
  set setup [get_property $pin slack_max]
  if { $setup eq "" || $setup < $::env(SETUP_SLACK_MARGIN) + 50 } {
    continue
  }
  insert_buffer -buffer_cell $hold_cell -load_pins $pin \
    -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count
  incr hold_count
}

# inputs whose hold the level takes on itself (ECO_INPUT_HOLD_PORTS)
# Such an input asks the outside for at most ECO_INPUT_HOLD_LIMIT ps of hold
# at FF: the input's arrival less its hold slack in this session, with the
# SDC's hold uncertainty and driving cell, which the view leaves out. A
# tile's scan inputs leave the top a window of 10% of the period between the
# top's 30% outside and the tile's 60%, and a delay cell at the top takes
# about 40 ps of it at SS. Each port's worst hold endpoint and its arrival
# are read before the first cell goes in (see above), and the endpoint gets
# delay cells one at a time, each judged on the slack that the one before
# left, while its setup can carry one as at the hold endpoints above.
if { [info exists ::env(ECO_INPUT_HOLD_PORTS)] && $::env(ECO_INPUT_HOLD_PORTS) ne "" } {
  if { ![info exists ::env(ECO_INPUT_HOLD_LIMIT)] || ![string is double -strict $::env(ECO_INPUT_HOLD_LIMIT)] } {
    utl::error FLW 909 "ECO_INPUT_HOLD_PORTS is set without a limit in ECO_INPUT_HOLD_LIMIT"
  }
  set input_limit $::env(ECO_INPUT_HOLD_LIMIT)
  set input_ports [get_ports $::env(ECO_INPUT_HOLD_PORTS)]
  if { [llength $input_ports] == 0 } {
    utl::error FLW 909 "ECO_INPUT_HOLD_PORTS matches no port: $::env(ECO_INPUT_HOLD_PORTS)"
  }
  set input_ends {}
  foreach port $input_ports {
    set paths [find_timing_paths -path_delay min -from $port -group_path_count 1 -endpoint_path_count 1]
    if { [llength $paths] == 0 } {
      utl::error FLW 909 "no hold path from [get_full_name $port]"
    }
    set path [lindex $paths 0]
    set arrival [get_property [lindex [get_property $path points] 0] arrival]
    if { ![string is double -strict $arrival] } {
      utl::error FLW 909 "no arrival at [get_full_name $port]"
    }
    lappend input_ends [list [get_full_name $port] [get_full_name [get_property $path endpoint]] $arrival]
  }
  set input_cells 0
  foreach end $input_ends {
    lassign $end port_name end_name arrival
    set pin [get_pins $end_name]
    set asked [expr {$arrival - [get_property $pin slack_min]}]
    set cells 0
    while { $cells < 4 } {
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if { ![string is double -strict $hold] || ![string is double -strict $setup] } {
        utl::error FLW 909 "no hold or setup slack at $end_name from $port_name"
      }
      if { $arrival - $hold <= $input_limit } {
        break
      }
      if { $setup < $::env(SETUP_SLACK_MARGIN) + 50 } {
        utl::warn FLW 910 [format "%s: %.1f ps of setup at %s takes no further delay cell, it asks %.1f ps of hold" \
          $port_name $setup $end_name [expr {$arrival - $hold}]]
        break
      }
      set cell [insert_buffer -buffer_cell $hold_cell -load_pins $pin \
                  -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count]
      if { $cell eq "" || $cell eq "NULL" } {
        utl::error FLW 909 "insert_buffer gave no cell ahead of $end_name"
      }
      [sta::sta_to_db_inst $cell] setLocation {*}[[[sta::sta_to_db_pin $pin] getInst] getLocation]
      incr hold_count
      incr cells
      incr input_cells
    }
    utl::info FLW 910 [format "%s asks %.1f ps of hold at %s, %.1f ps after %d delay cells (limit %.1f ps)" \
      $port_name $asked $end_name [expr {$arrival - [get_property $pin slack_min]}] $cells $input_limit]
  }
  utl::info FLW 909 "ECO: $input_cells delay cells at the inputs of ECO_INPUT_HOLD_PORTS"
}

# inputs of a hardened block keep ECO_BLOCK_INPUT_HOLD_MARGIN of hold,
# since the block's view gives one hold value a pin without the derate
# inside the block. On r24's top, flat timing read scan_in[2] into tile 0 at
# -11.3 ps at FF, where the view gave +6.4 ps. The pins are read one by
# one: path ends found with the larger margin crashed OpenSTA's property
# lookup (run r28).
# A pin that needs delay, or whose transition is over ECO_BLOCK_INPUT_SLEW
# (ps, under the view's limit), gets a buffer at the pin (ECO_BLOCK_INPUT_BUFFER)
# that drives only the pin, and up to three delay cells ahead of that buffer,
# each read again after the one before. A delay cell never drives the pin:
# r31's second round put HB1xp67 cells at the pins, and one drove tile 0's
# scan_in[7], whose view gives 10.4 fF behind the pin, at 194.7 ps against
# the view's 100 ps. The round's repair leaves such pins too: 23 tile
# inputs read over 100 ps at SS there, most of them scan inputs fed from the
# scan outputs of the tile before.
# A cell goes in only while the pin's setup keeps ECO_BLOCK_INPUT_SETUP_MARGIN
# after it. The round's own setup margin is for long rerouted nets, such as
# the broadcast's; these cells change only the few microns at the pin. With
# the round's margin and a guess of 50 ps a cell, r31's second round left
# tile 0's scan_in[2] at -7.8 ps of hold at FF with 67.1 ps of setup at SS
# (sign-off: -11.8 ps).
if { [info exists ::env(ECO_BLOCK_INPUT_HOLD_MARGIN)] } {
  foreach variable {ECO_BLOCK_INPUT_SLEW ECO_BLOCK_INPUT_BUFFER ECO_BLOCK_INPUT_SETUP_MARGIN} {
    if { ![info exists ::env($variable)] } {
      utl::error FLW 959 "ECO_BLOCK_INPUT_HOLD_MARGIN is set without $variable"
    }
  }
  set pin_buffer_cell [lindex [get_lib_cells */$::env(ECO_BLOCK_INPUT_BUFFER)] 0]
  if { $pin_buffer_cell eq "" } {
    utl::error FLW 959 "no cell $::env(ECO_BLOCK_INPUT_BUFFER) for the block inputs"
  }
  set pin_buffers 0
  set slew_pins 0
  # setup that a cell at the pin takes at SS, judged ahead of the first one:
  # the buffer about 25 ps, a delay cell about 45 ps with its input wire
  set buffer_delay 25.0
  set ::eco_block_delay_cell_ss 45.0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [sta::is_clock $pin] } {
        continue
      }
      # the block's terminal of this pin, found by its port name: findITerm
      # with the Liberty pin name returned NULL for the tiles' bus pins and
      # stopped run r31's round
      set port [get_property $pin name]
      set iterm ""
      foreach candidate [$inst getITerms] {
        if { [[$candidate getMTerm] getName] eq $port } {
          set iterm $candidate
        }
      }
      if { $iterm eq "" } {
        utl::error FLW 957 "no terminal $port on [$inst getName]"
      }
      set box [$iterm getBBox]
      set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      set slew 0.0
      foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if { ![string is double -strict $value] } {
          utl::error FLW 959 "no $property at [get_full_name $pin]"
        }
        set slew [expr {max($slew, $value)}]
      }
      set needs_delay [expr {[string is double -strict $hold] && $hold < $::env(ECO_BLOCK_INPUT_HOLD_MARGIN)
                             && [string is double -strict $setup]
                             && $setup >= $::env(ECO_BLOCK_INPUT_SETUP_MARGIN) + $buffer_delay}]
      set over [expr {$slew > $::env(ECO_BLOCK_INPUT_SLEW)}]
      if { !$needs_delay && !$over } {
        continue
      }
      incr slew_pins $over
      # insert_buffer appends a number to the name that it is given, so each
      # cell is taken from its answer (found by name, it was none and
      # stopped r31's second round)
      set buffer [insert_buffer -buffer_cell $pin_buffer_cell -load_pins $pin \
                    -buffer_name eco_pin_buffer_$pin_buffers -net_name eco_pin_buffer_net_$pin_buffers]
      if { $buffer eq "" || $buffer eq "NULL" } {
        utl::error FLW 958 "insert_buffer gave no cell at [get_full_name $pin]"
      }
      [sta::sta_to_db_inst $buffer] setLocation {*}$at
      incr pin_buffers
      set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
      set cell_delay $::eco_block_delay_cell_ss
      for { set cells 0 } { $cells < 3 } { incr cells } {
        set hold [get_property $pin slack_min]
        set setup [get_property $pin slack_max]
        if { ![string is double -strict $hold] || $hold >= $::env(ECO_BLOCK_INPUT_HOLD_MARGIN) } {
          break
        }
        if { ![string is double -strict $setup] || $setup < $::env(ECO_BLOCK_INPUT_SETUP_MARGIN) + $cell_delay } {
          break
        }
        set cell [insert_buffer -buffer_cell $hold_cell -load_pins $buffer_input \
                    -buffer_name eco_hold_$hold_count -net_name eco_hold_net_$hold_count]
        if { $cell eq "" || $cell eq "NULL" } {
          utl::error FLW 958 "insert_buffer gave no cell ahead of [get_full_name $buffer_input]"
        }
        [sta::sta_to_db_inst $cell] setLocation {*}$at
        incr hold_count
        # the next cell is judged by what this one took from setup
        set after [get_property $pin slack_max]
        if { [string is double -strict $after] } {
          set cell_delay [expr {max(20.0, $setup - $after)}]
        }
      }
    }
  }
  utl::info FLW 959 "ECO: $pin_buffers buffers at block inputs, $slew_pins of them for a transition over $::env(ECO_BLOCK_INPUT_SLEW) ps"
}
utl::info FLW 956 "ECO: $hold_count delay cells at hold endpoints left by repair"
report_worst_slack -max
report_worst_slack -min

# untouched cells are locked, so that legalization moves only new and
# resized ones and leaves their neighbours' wires in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, moved or resized cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
# a new cell can take the access point of a neighbour's pin, and the router
# then stops on that pin (DRT-1231), so the nets of cells that abut a
# changed one in its row or in the rows above and below are routed again
# too. r20's round and a trial of this one stopped on the scan input of
# g_group[7].u_elements/query[73], under a new hold buffer in the row above.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isCore] } {
    dict lappend rows [expr {[[$inst getBBox] yMin] / $row_height}] $inst
  }
}
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set changed [lmap inst [$block getInsts] {
  set name [$inst getName]
  expr {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]] ? [continue] : $inst}
}]
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set neighbours {}
  foreach near [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if { [dict exists $rows $near] } {
      lappend neighbours {*}[dict get $rows $near]
    }
  }
  foreach neighbour $neighbours {
    set other [$neighbour getBBox]
    if { [$other xMax] + $reach < [$box xMin] || [$other xMin] - $reach > [$box xMax] } {
      continue
    }
    foreach iterm [$neighbour getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" } {
        dict set touched [$net getName] $net
      }
    }
  }
}

# nets that a level's own edits name, such as those left by a removed cell
if { [info exists ::eco_reroute_nets] } {
  foreach net $::eco_reroute_nets {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 986 "ECO: [dict size $touched] nets routed again"
if { [dict size $touched] == 0 } {
  utl::info FLW 987 "ECO: nothing to repair, the final database stands"
  exit
}
global_route -end_incremental

# detailed routing, in sessions of its own
# Each attempt writes the unrouted database and routes it in a new session
# (ECO_ROUTE_SCRIPT), which writes the fill database only when its routing is
# clean. The router can stop on a pin that it finds without an access point
# (DRT-1231), on a cell that the round did not touch. The next attempt then
# removes the wires of every net of that cell too, and the last one removes
# every signal wire and keeps the global routes, so that the router lays
# out every net again.
set attempts $::env(ECO_ROUTE_ATTEMPTS)
set rerouted [dict size $touched]
set repeated 0
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  write_db $eco_results/eco_unrouted.odb
  write_sdc $eco_results/eco_unrouted.sdc
  set log $::env(LOG_DIR)/7_eco_route_$attempt.log
  set ::env(ECO_ROUTE_ATTEMPT) $attempt
  set ::env(ECO_ROUTE_ITER) [expr {$attempt == $attempts && $attempt > 1 ? $::env(ECO_ROUTE_FULL_ITERATIONS) : $::env(ECO_ROUTE_ITERATIONS)}]
  set results_dir $::env(RESULTS_DIR)
  set ::env(RESULTS_DIR) $eco_results
  utl::info FLW 990 "ECO: routing attempt $attempt of $attempts, $rerouted nets without wires, log $log"
  set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) \
                       $::env(ECO_ROUTE_SCRIPT) >& $log} message]
  set ::env(RESULTS_DIR) $results_dir
  file delete $eco_results/eco_unrouted.odb $eco_results/eco_unrouted.sdc
  if { [file exists $eco_results/6_1_fill.odb] } {
    utl::info FLW 991 "ECO: attempt $attempt routed clean, the round is applied"
    exit
  }
  # a session that the system stopped has no verdict of the router, so that
  # attempt is run once more. A trial's router was killed at 17 GB beside
  # another build's jobs, and its round was discarded.
  if { $failed && [lindex $::errorCode 0] eq "CHILDKILLED" && !$repeated } {
    utl::warn FLW 957 "ECO: attempt $attempt was stopped ([lindex $::errorCode 2]), it is run again"
    set repeated 1
    incr attempt -1
    continue
  }
  set repeated 0
  set text [read [set channel [open $log]]]
  close $channel
  if { ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin] } {
    # violations left, or a stop of another kind: the round is discarded
    utl::warn FLW 988 "ECO: attempt $attempt ended without a clean route ([lindex [split [string trim $text] \n] end]), the round is discarded"
    exit
  }
  utl::warn FLW 992 "ECO: attempt $attempt stopped on DRT-1231 at $pin"
  if { $attempt == $attempts } {
    break
  }
  if { $attempt + 1 < $attempts } {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    set nets {}
    if { $inst ne "NULL" } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          lappend nets $net
        }
      }
    }
  } else {
    set nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  }
  if { [llength $nets] == 0 } {
    utl::warn FLW 993 "ECO: no net found on $pin, every signal wire is removed"
    set nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  }
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
utl::warn FLW 989 "ECO: no clean route in $attempts attempts, the round is discarded"
