#!/bin/sh
# usage: scripts/check_vt_share.tcl TILE TOP, each an .odb or a Verilog netlist \
exec env VT_TILE="$1" VT_TOP="$2" openroad -no_init -no_splash -threads 1 -exit "$0"

# the specification's limit on SLVT cells
set slvt_limit_pct 28

# A cell is a standard-cell instance that takes part in the logic, tie cells
# included. Taps, fillers and decaps (WELLTAP, SPACER, ENDCAP) are left out
# because they carry no logic and come in one threshold voltage only, so
# counting them would dilute the share. Macros (SRAMs, tiles) are not cells.
set counted_types {CORE CORE_TIEHIGH CORE_TIELOW}
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT
  ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_names {^(TAPCELL|FILLER|DECAP)}

proc stop { message } {
  puts "check_vt_share: $message"
  puts "VT_SHARE FAIL: check did not run"
  exit 1
}

proc empty_counts {} {
  return [dict create SL 0 L 0 R 0 SRAM 0 physical 0 macros {}]
}

proc count_master { countsVar name type } {
  upvar $countsVar counts
  if { $type eq "BLOCK" } {
    dict lappend counts macros $name
    return
  }
  if { $type in $::physical_types } {
    dict incr counts physical
    return
  }
  if { $type ni $::counted_types } {
    stop "instance of $name has the class $type, which is neither a cell nor physical only"
  }
  if { ![regexp {_ASAP7_75t_(SL|L|R|SRAM)$} $name -> vt] } {
    stop "cell $name has no threshold-voltage suffix"
  }
  dict incr counts $vt
}

proc count_odb { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip eq "NULL" } {
    stop "$path holds no design"
  }
  set block [$chip getBlock]
  set counts [empty_counts]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    count_master counts [$master getName] [$master getType]
  }
  dict set counts design [$block getName]
  odb::dbDatabase_destroy $db
  return $counts
}

# In a Verilog netlist an instance of a kit cell is classified by its name,
# an instance of a module of the same file is counted through that module,
# and any other instance is taken as a macro. The top always takes sxt_tile
# as a macro, since it is hardened on its own.
proc count_verilog { path design } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set text [regsub -all {/\*.*?\*/} $text { }]
  set text [regsub -all -line {//.*$} $text { }]
  set text [regsub -all {\(\*.*?\*\)} $text { }]
  set text [regsub -all -line {^\s*`.*$} $text { }]
  set identifier {(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)}

  set modules [dict create]
  foreach body [split [regsub -all {\mendmodule\M} $text "\x01"] "\x01"] {
    if { ![regexp "^\\s*module\\s+$identifier\[^;\]*;(.*)\$" $body -> name body] } {
      if { [string trim $body] ne {} } {
        stop "text outside a module in $path"
      }
      continue
    }
    set cells [empty_counts]
    set children {}
    foreach statement [split $body ";"] {
      set statement [string trim $statement]
      if { [regexp "^$identifier\\s*#" $statement] } {
        stop "parameterized instance not read in $path: [string range $statement 0 80]"
      }
      if { ![regexp "^$identifier\\s+$identifier\\s*\\(" $statement -> cell instance] } {
        continue
      }
      if { $cell in {input output inout wire reg assign always initial} } {
        continue
      }
      if { [regexp {_ASAP7_75t_[A-Z]+$} $cell] } {
        if { [regexp $::physical_names $cell] } {
          count_master cells $cell CORE_SPACER
        } else {
          count_master cells $cell CORE
        }
      } else {
        lappend children $cell
      }
    }
    dict set modules $name [list $cells $children]
  }
  if { ![dict exists $modules $design] } {
    stop "no module $design in $path"
  }
  if { $design ne "sxt_tile" } {
    set modules [dict remove $modules sxt_tile]
  }
  set counts [sum_module $modules $design]
  dict set counts design $design
  return $counts
}

proc sum_module { modules name } {
  lassign [dict get $modules $name] counts children
  foreach child $children {
    if { [dict exists $modules $child] } {
      set below [sum_module $modules $child]
      foreach key {SL L R SRAM physical} {
        dict incr counts $key [dict get $below $key]
      }
      dict set counts macros [concat [dict get $counts macros] [dict get $below macros]]
    } else {
      dict lappend counts macros $child
    }
  }
  return $counts
}

proc count_level { path design } {
  if { ![file exists $path] } {
    stop "missing $path"
  }
  if { [string match *.odb $path] } {
    return [count_odb $path]
  }
  if { [string match *.v $path] } {
    return [count_verilog $path $design]
  }
  stop "$path is neither an .odb nor a .v netlist"
}

proc total { counts } {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R] + [dict get $counts SRAM]}]
}

proc percent { part whole } {
  return [format %.2f [expr {100.0 * $part / $whole}]]
}

proc report { label counts } {
  set cells [total $counts]
  if { $cells == 0 } {
    stop "$label has no cells"
  }
  puts [format "%-26s %7d cells: SLVT %6d (%s%%), LVT %6d, RVT %6d, SRAM-Vt %d; not counted: %d taps, fillers and decaps, %d macros" \
    $label $cells [dict get $counts SL] [percent [dict get $counts SL] $cells] [dict get $counts L] \
    [dict get $counts R] [dict get $counts SRAM] [dict get $counts physical] [llength [dict get $counts macros]]]
  return [percent [dict get $counts SL] $cells]
}

# levels
foreach name {VT_TILE VT_TOP} {
  if { ![info exists ::env($name)] || $::env($name) eq {} } {
    stop "usage: scripts/check_vt_share.tcl TILE TOP"
  }
}
set tile [count_level $::env(VT_TILE) sxt_tile]
set top [count_level $::env(VT_TOP) sxt_top]
if { [dict get $tile design] ne "sxt_tile" || [dict get $top design] ne "sxt_top" } {
  stop "expected sxt_tile and sxt_top, read [dict get $tile design] and [dict get $top design]"
}

# block: every tile placement in the top and the top's own cells
set placements [llength [lsearch -all -exact [dict get $top macros] sxt_tile]]
if { $placements == 0 } {
  stop "no sxt_tile instance in $::env(VT_TOP)"
}
set block [empty_counts]
foreach key {SL L R SRAM physical} {
  dict set block $key [expr {$placements * [dict get $tile $key] + [dict get $top $key]}]
}
for {set placement 0} {$placement < $placements} {incr placement} {
  dict set block macros [concat [dict get $block macros] [dict get $tile macros]]
}
dict set block macros [concat [dict get $block macros] [lsearch -all -inline -not -exact [dict get $top macros] sxt_tile]]

puts "tile: $::env(VT_TILE)"
puts "top:  $::env(VT_TOP)"
set shares {}
lappend shares [report "sxt_tile" $tile]
lappend shares [report "sxt_top, own cells" $top]
lappend shares [report "block, $placements tiles and top" $block]

set failed 0
foreach counts [list $tile $top $block] {
  if { [dict get $counts SL] * 100 > $slvt_limit_pct * [total $counts] } {
    set failed 1
  }
}
lassign $shares tile_share top_share block_share
set verdict [expr {$failed ? "FAIL" : "PASS"}]
puts "VT_SHARE $verdict: SLVT $tile_share% of the tile's cells, $top_share% of the top's, $block_share% of the block's (at most $slvt_limit_pct%)"
exit $failed
