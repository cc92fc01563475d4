# scan_en's tree comes first (flow/scripts/top_scan_enable.tcl says why)
source $::env(FLOW_SCRIPTS)/top_scan_enable.tcl

# buffers on nets that the flow holds constant
# repair_design and buffer_ports pass over any net whose driver the timer
# holds constant, and sign-off checks slew on every net. The flow's SDC holds
# test_mode at 0, which left the port's net unbuffered from the west edge to
# the east end's reset bypass (7.2 ns of slew), and tie cells hold the record
# selects of the first chain stage (0.66 ns on 130 loads each). Such nets get
# a tree of their own here: their loads in groups of at most 16 within 40 um,
# each group behind a buffer at its centre, and repeaters every 100 um along
# the spine to groups further away. insert_buffer crashes on these nets, so
# the buffers are made in odb.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set ::constant_spine_y [expr {[[$block getCoreArea] yMin] + 6 * $micron}]

# a buffer driven from net at x y, in database units, that drives the loads
proc ::constant_buffer { name net loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# groups of {x y loads} on one side of the driver, nearest first
proc ::constant_groups { placed } {
  set limit [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  set group {}
  foreach entry $placed {
    lassign $entry x y iterm
    if { [llength $group] == 16 || ([llength $group] && abs($x - [lindex $group 0 0]) > $limit) } {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  if { [llength $group] } {
    lappend groups $group
  }
  return [lmap group $groups {
    set count [llength $group]
    list [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / $count}] \
         [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / $count}] \
         [lmap entry $group { lindex $entry 2 }]
  }]
}

proc ::constant_tree { name net driver_x placed } {
  set step [expr {100 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set backbone $net
  set at $driver_x
  set repeaters 0
  set index 0
  foreach group [::constant_groups $placed] {
    lassign $group x y loads
    while { abs($x - $at) > $step } {
      set at [expr {$at + ($x > $at ? $step : -$step)}]
      set backbone [::constant_buffer ${name}_repeater_$repeaters $backbone {} $at $::constant_spine_y]
      incr repeaters
    }
    ::constant_buffer ${name}_group_$index $backbone $loads $x $y
    incr index
  }
  return [list $index $repeaters]
}

# drivers the timer holds constant: input ports and cell outputs
set drivers {}
foreach port [all_inputs] {
  if { [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1} } {
    set bterm [$block findBTerm [get_full_name $port]]
    lassign [$bterm getFirstPinLocation] found x y
    lappend drivers [list [$bterm getNet] $x $y]
  }
}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if { [sta::pin_sim_logic_value $pin] in {0 1} } {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
      lassign [$iterm getAvgXY] found x y
      lappend drivers [list [$iterm getNet] $x $y]
    }
  }
}

set treed 0
foreach entry $drivers {
  lassign $entry net driver_x driver_y
  if { [$net getSigType] ni {SIGNAL RESET SCAN TIEOFF} } {
    continue
  }
  set placed {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $x $y $iterm]
    }
  }
  set xs [lmap load $placed { lindex $load 0 }]
  lappend xs $driver_x
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if { [llength $placed] <= 16 && $span <= 60 * $micron } {
    continue
  }
  set east [lsort -integer -increasing -index 0 [lmap load $placed {
    if { [lindex $load 0] < $driver_x } { continue }
    set load
  }]]
  set west [lsort -integer -decreasing -index 0 [lmap load $placed {
    if { [lindex $load 0] >= $driver_x } { continue }
    set load
  }]]
  set name constant_$treed
  lassign [::constant_tree ${name}_east $net $driver_x $east] east_groups east_repeaters
  lassign [::constant_tree ${name}_west $net $driver_x $west] west_groups west_repeaters
  utl::info FLW 976 "[$net getName]: [llength $placed] loads over\
    [format %.0f [expr {double($span) / $micron}]] um, [expr {$east_groups + $west_groups}] groups,\
    [expr {$east_repeaters + $west_repeaters}] repeaters."
  incr treed
}
global_connect
utl::info FLW 977 "$treed constant nets buffered."
