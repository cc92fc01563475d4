set project [file normalize [file join [file dirname [info script]] ..]]
cd $project

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting FLAT_LEVEL sxt_top]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out [setting FLAT_OUT build/flat/${level}_${mode}_$corner]
if {![info exists verdict_name]} {
  set verdict_name FLAT
}
set without_parasitics [setting FLAT_WITHOUT_PARASITICS 0]
set failures {}
set start [clock seconds]
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  lappend ::failures $message
}

proc verdict {} {
  puts "run time [expr {[clock seconds] - $::start}] s"
  if {[llength $::failures]} {
    puts "$::verdict_name FAIL ([llength $::failures] failures)"
    exit 1
  }
  puts "$::verdict_name PASS"
  exit 0
}

# Reader messages go to a string, so that warnings can be counted and
# judged instead of scrolling past.
proc quietly {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

proc first_lines {text count} {
  return [join [lrange [split [string trim $text] \n] 0 [expr {$count - 1}]] "\n  "]
}

if {$mode ni {func shift} || $corner ni {slow fast} || $level ni {sxt_top sxt_tile}} {
  fail "unknown level, mode or corner: $level $mode $corner"
  verdict
}
puts "$verdict_name $level $mode $corner, reports in $out"

# libraries of the corner, as the flow lists them
# The top's list names the tile's abstract view, which the tile's netlist
# replaces here, and the tile's list adds the SRAM views.
proc flow_libraries {corner} {
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set files {}
  foreach design {sxt_tile sxt_top} {
    set command [list make --no-print-directory -s -C $flow_home -f $flow_home/Makefile \
      DESIGN_CONFIG=$::project/flow/$design/config.mk PLATFORM_DIR=$::project/build/platform/asap7 \
      print-$variable]
    if {[catch {exec {*}$command 2>@1} text] || ![regexp -line "^$variable: ?(.*)\$" $text -> value]} {
      fail "cannot list $variable of $design from the flow: [first_lines $text 3]"
      continue
    }
    foreach file $value {
      if {![string match */sxt_tile_*.lib $file] && $file ni $files} {
        lappend files $file
      }
    }
  }
  return $files
}

set libraries [flow_libraries $corner]
if {![llength $libraries]} {
  fail "no Liberty files for corner $corner"
}

# inputs
set tile_netlist [setting FLAT_TILE_NETLIST build/flow/sxt_tile/results/6_final.v]
set tile_spef [setting FLAT_TILE_SPEF build/flow/sxt_tile/results/6_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/flow/sxt_top/results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/flow/sxt_top/results/6_final.spef]
set prefix [dict get {sxt_top sxt_top sxt_tile sxt_tile} $level]
set sdc_files [list constraints/${prefix}_$mode.sdc constraints/$prefix.sdc]

set inputs [concat $libraries $sdc_files [list $tile_netlist]]
if {$level eq "sxt_top"} {
  lappend inputs $top_netlist
}
if {$without_parasitics} {
  puts "parasitics are missing: this development run reads no SPEF and cannot pass"
  fail "no parasitics read"
} else {
  lappend inputs $tile_spef
  if {$level eq "sxt_top"} {
    lappend inputs $top_spef
  }
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
if {[llength $failures] > $without_parasitics} {
  verdict
}
puts "netlists: [expr {$level eq {sxt_top} ? "$top_netlist, " : ""}]$tile_netlist"

# netlists
# The Liberty readers' notes about the kit's own files (STA-1212) are
# expected, everything else is shown.
if {[catch {
  set text [quietly {
    foreach file $libraries {
      read_liberty $file
    }
  }]
  set notes [lsearch -all -inline -not -regexp [split $text \n] {^$|Warning 1212:}]
  if {[llength $notes]} {
    puts "liberty: [join [lrange $notes 0 4] "\n  "]"
  }

  set text [quietly {
    read_verilog $tile_netlist
    if {$level eq "sxt_top"} {
      read_verilog $top_netlist
    }
    link_design $level
  }]
  if {[string length [string trim $text]]} {
    puts "link: [first_lines $text 10]"
  }
  if {[regexp -all {black box} $text]} {
    fail "[regexp -all {black box} $text] instances linked as black boxes"
  }
} message]} {
  fail "netlists not linked: $message"
  verdict
}
puts "instances: [llength [get_cells -hierarchical *]]"

# tile instances
set tiles {}
if {$level eq "sxt_top"} {
  foreach tile [get_cells -quiet -filter "ref_name == sxt_tile" *] {
    if {![get_property $tile is_hierarchical]} {
      fail "[get_full_name $tile] is not linked to the tile's netlist"
    } else {
      lappend tiles $tile
    }
  }
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tile instances linked, 8 expected"
  }
}

# parasitics
# The top's SPEF names each tile's boundary pins, and each tile instance
# gets the tile's SPEF under its own path.
proc read_parasitics {file args} {
  set label [expr {[llength $args] ? "$file at [lindex $args end]" : $file}]
  if {[catch {set text [quietly {read_spef {*}$args $file}]} message]} {
    fail "SPEF $label not read: $message"
    return
  }
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings && $label ni $::spef_warned} {
    lappend ::spef_warned $label
    fail "SPEF $label: $warnings warnings\n  [first_lines $text 3]"
  }
}

set spef_warned {}
proc read_all_parasitics {} {
  set begin [clock seconds]
  if {$::level eq "sxt_top"} {
    read_parasitics $::top_spef
    foreach tile $::tiles {
      read_parasitics $::tile_spef -path [get_full_name $tile]
    }
  } else {
    read_parasitics $::tile_spef
  }
  puts "parasitics read in [expr {[clock seconds] - $begin}] s"
}

# Only the level's own SPEF is read ahead of the constraints, which need the
# top's clock tree alone. Each tile's SPEF is read once, after them, because
# a read under -path adds to a tile net's parasitics where they are still
# held, and a second read doubled the tile nets' wire load once the tiles'
# clocks had been stopped while the constraints were read.
if {!$without_parasitics} {
  read_parasitics [expr {$level eq "sxt_top" ? $top_spef : $tile_spef}]
}

# tile clocks stopped while the constraints are read
# Sign-off times each tile as a macro, so the mean clock arrival behind the
# port budgets is taken over the top's own registers. The tiles' clock pins
# are disabled until the constraints are read, since the tiles' registers
# would otherwise move the core clock's reference onto their deeper tree.
set tile_clock_pins {}
foreach tile $tiles {
  set pin [get_pins -quiet -of_objects $tile -filter "name == clk_core"]
  if {![llength $pin]} {
    fail "[get_full_name $tile] has no clk_core pin"
  }
  lappend tile_clock_pins {*}$pin
}
if {[llength $tile_clock_pins]} {
  set_disable_timing $tile_clock_pins
}

# constraints of the mode
# Port budgets count from the mean clock arrival, which sdc.tcl measures only
# once the tree is marked as built.
set ::clock_tree_built 1
foreach file $sdc_files {
  if {[catch {set text [quietly [list uplevel #0 [list source $file]]]} message]} {
    fail "constraints $file: $message"
    verdict
  }
  if {[string length [string trim $text]]} {
    puts "$file: [first_lines $text 10]"
  }
}
if {[llength $tile_clock_pins]} {
  unset_disable_timing $tile_clock_pins
}
set_propagated_clock [all_clocks]

# The clocks are asynchronous and every crossing has its own bound, so
# OpenSTA's note that they share no period is dropped.
suppress_msg 1010

# The SRAMs have a typical view only. The tile's own constraints derate them
# by 10% either way, and the flat design keeps that derate.
if {$level eq "sxt_top"} {
  set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# The top's SPEF is read again, since OpenSTA times a port load set after the
# parasitics wrongly until they are read again. The tiles' SPEFs follow it,
# because reading it drops the tiles' share of each boundary net.
if {!$without_parasitics} {
  read_all_parasitics
}

# registers without a clock edge
# Every register in the design is rising-edge triggered, so a clock pin that
# no rising clock edge reaches leaves its register untimed, while check_setup
# still counts the register's data pins as constrained.
proc unclocked_registers {} {
  set names {}
  foreach pin [all_registers -clock_pins] {
    if {[string match *INF [get_property $pin arrival_max_rise]]} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

# annotation
# A driver whose net reaches no load (an unused SRAM output bit) needs no
# parasitics. Every other driver must be annotated up to every load.
proc has_loads {name} {
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    return 1
  }
  return [expr {[llength [sta::get_fanout -flat -from $object -pin_levels 1 -trace_arcs all]] > 1}]
}

proc owner {name} {
  foreach tile $::tiles {
    set path [get_full_name $tile]
    if {[string first "$path/" [string map {\\ {}} $name]] == 0} {
      return $path
    }
  }
  return $::level
}

if {!$without_parasitics} {
  set text [quietly {report_parasitic_annotation -report_unannotated}]
  set report [open $out/annotation.rpt w]
  puts $report $text
  close $report
  set section ""
  set unloaded 0
  set missing {}
  foreach line [split $text \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      set section $kind
      puts "annotation: $count $kind drivers"
    } elseif {[regexp {^ (\S.*)$} $line -> driver]} {
      if {$section eq "unannotated" && ![has_loads $driver]} {
        incr unloaded
      } else {
        lappend missing [list [owner $driver] $section $driver]
      }
    }
  }
  puts "annotation: $unloaded unannotated drivers reach no load and are accepted"
  if {[llength $missing]} {
    set counts {}
    foreach item $missing {
      dict incr counts "[lindex $item 0] [lindex $item 1]"
    }
    dict for {key count} $counts {
      puts "annotation: $count [lrange $key 1 end] drivers in [lindex $key 0]"
    }
    fail "[llength $missing] drivers without full parasitics, for example [lindex $missing 0 2]"
  }
}

proc picoseconds {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# slack of each clock
proc clock_slack {clock min_max} {
  set worst ""
  foreach end [find_timing_paths -path_delay $min_max -to [get_clocks $clock]] {
    set slack [picoseconds [get_property $end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set endpoints {}
  foreach end [find_timing_paths -path_delay $min_max -to [get_clocks $clock] -slack_max 0 \
                 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [picoseconds [get_property $end slack]]
    set pin [get_full_name [$end pin]]
    if {$slack < 0 && (![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin])} {
      dict set endpoints $pin $slack
    }
  }
  set total 0.0
  foreach slack [dict values $endpoints] {
    set total [expr {$total + $slack}]
  }
  return [list $worst $total [dict size $endpoints]]
}

if {[info exists flat_load_only]} {
  return
}
if {$level ne "sxt_top"} {
  fail "flat timing covers sxt_top with its tiles, not $level alone"
  verdict
}

set worst [dict create max "" min ""]
foreach min_max {max min} {
  set check [dict get {max setup min hold} $min_max]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    lassign [clock_slack $clock $min_max] slack total violations
    if {$slack eq ""} {
      fail "$check: no path is captured by $clock"
      continue
    }
    puts [format "%-5s %-10s WNS %9.1f ps  TNS %11.1f ps  %d failing endpoints" \
            $check $clock $slack $total $violations]
    if {[dict get $worst $min_max] eq "" || $slack < [dict get $worst $min_max]} {
      dict set worst $min_max $slack
    }
  }
}

# worst paths
foreach min_max {max min} {
  set check [dict get {max setup min hold} $min_max]
  report_checks -path_delay $min_max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock -fields {slew cap fanout} -digits 1 > $out/${check}_paths.rpt
  puts "$check: the 5 worst paths of each path group are in $out/${check}_paths.rpt"
  foreach end [lrange [find_timing_paths -path_delay $min_max -group_path_count 5 -sort_by_slack] 0 4] {
    puts [format "  %9.1f ps  %s -> %s" [picoseconds [get_property $end slack]] \
            [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
}

# unconstrained endpoints
# The top's own endpoints are judged by sign-off at that level. Inside a tile
# an endpoint can only lose its constraint across the boundary, so any such
# endpoint fails here.
# check_setup also lists a data pin that only unclocked arrivals reach, even
# where a set_max_delay from an input without input delay (a raw reset into
# its synchronizer) times it, so such pins are counted apart with their slack.
check_setup -verbose > $out/check_setup.rpt
set unconstrained {}
set bounded {}
foreach item [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach pin [lrange $item 1 end] {
    set object [sta::find_pin $pin]
    if {$object ni {NULL {}} && ![string match *INF [get_property $object slack_max]]} {
      dict lappend bounded [owner $pin] [list $pin [picoseconds [get_property $object slack_max]]]
    } else {
      dict lappend unconstrained [owner $pin] $pin
    }
  }
}
set count [tcl::mathop::+ 0 {*}[lmap pins [dict values $unconstrained] {llength $pins}]]
puts "unconstrained endpoints: $count (list in $out/check_setup.rpt)"
dict for {part pins} $unconstrained {
  puts "  [llength $pins] in $part, for example [lindex $pins 0]"
  if {$part ne $level} {
    fail "[llength $pins] unconstrained endpoints in $part"
  }
}
dict for {part items} $bounded {
  set worst_item [lindex [lsort -real -index 1 $items] 0]
  puts [format "  %d more in %s are timed by a set_max_delay alone, worst slack %.1f ps at %s" \
          [llength $items] $part [lindex $worst_item 1] [lindex $worst_item 0]]
  if {$part ne $level} {
    fail "[llength $items] endpoints in $part without a clocked arrival"
  }
}

# untimed registers
# A register is timed when its clock pin gets a rising edge and one of its
# data or asynchronous pins has a setup or recovery slack. An unclocked
# register fails anywhere. A clocked register without a checked input is an
# unconstrained endpoint above, so it fails inside a tile and is left to the
# top's own sign-off in sxt_top.
set unclocked [unclocked_registers]
set registers [lmap pin [all_registers -clock_pins] {get_full_name $pin}]
set timed {}
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins]] {
  if {![string match *INF [get_property $pin slack_max]]} {
    dict set timed [string range [get_full_name $pin] 0 [string last / [get_full_name $pin]]] 1
  }
}
set untimed {}
foreach clock_pin $registers {
  set cell [string range $clock_pin 0 [string last / $clock_pin]]
  if {![dict exists $timed $cell] && $clock_pin ni $unclocked} {
    dict lappend untimed [owner $clock_pin] [string trimright $cell /]
  }
}
set report [open $out/untimed_registers.rpt w]
foreach pin $unclocked {
  puts $report "unclocked $pin"
}
dict for {part cells} $untimed {
  foreach cell $cells {
    puts $report "untimed $cell"
  }
}
close $report
set untimed_count [tcl::mathop::+ 0 {*}[lmap cells [dict values $untimed] {llength $cells}]]
puts "registers: [llength $registers], [llength $unclocked] unclocked, $untimed_count clocked without a checked input (list in $out/untimed_registers.rpt)"
if {[llength $unclocked]} {
  fail "[llength $unclocked] registers get no rising clock edge, for example [lindex $unclocked 0]"
}
dict for {part cells} $untimed {
  puts "  [llength $cells] untimed in $part, for example [lindex $cells 0]"
  if {$part ne $level} {
    fail "[llength $cells] untimed registers in $part"
  }
}
puts "FIGURE flat_untimed_registers $mode $corner [expr {[llength $unclocked] + $untimed_count}]"

# figures
foreach min_max {max min} {
  set check [dict get {max setup min hold} $min_max]
  set slack [dict get $worst $min_max]
  if {$slack eq ""} {
    continue
  }
  puts [format "FIGURE flat_%s_ns %s %s %.4f" $check $mode $corner [expr {$slack / 1000.0}]]
  if {$slack < 0} {
    fail [format "%s slack %.1f ps" $check $slack]
  }
}

verdict
