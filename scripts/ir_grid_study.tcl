# static IR of the top's grid at the bump pads, on the floorplan database
# A study of grid variants, not a sign-off check: sign-off measures IR on the
# final layout. Each sxt_tile instance and the top's tap cells get a fixed
# power, and the feed points are those of scripts/bump_sources.py. Run with
# the flow's environment (ORFS 'run' target, RUN_SCRIPT=this file).
# IR_OUT     folder for this run's files
# IR_GRID    grid script to rebuild from; empty keeps the grid as built
# IR_SOURCES points (3 x 3 feed points a pad, as sign-off) or pads (whole 16 um pad)
# IR_SWEEP   1 adds runs with one layer group made nearly ideal
# IR_DB      folder of the database (required); IR_ODB, IR_SDC its files
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(RESULTS_DIR) $::env(IR_DB)
set db_odb [expr {[info exists ::env(IR_ODB)] ? $::env(IR_ODB) : "2_floorplan.odb"}]
set db_sdc [expr {[info exists ::env(IR_SDC)] ? $::env(IR_SDC) : "2_floorplan.sdc"}]
load_design $db_odb $db_sdc

set out $::env(IR_OUT)
file mkdir $out
set grid [expr {[info exists ::env(IR_GRID)] ? $::env(IR_GRID) : ""}]
set source_mode [expr {[info exists ::env(IR_SOURCES)] ? $::env(IR_SOURCES) : "points"}]
set sweep [expr {[info exists ::env(IR_SWEEP)] ? $::env(IR_SWEEP) : 0}]
set tile_power [expr {[info exists ::env(IR_TILE_W)] ? $::env(IR_TILE_W) : 0.0815}]
set top_power [expr {[info exists ::env(IR_TOP_W)] ? $::env(IR_TOP_W) : 0.013}]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# M8 and M9 values of the flow's final report (extraction rules)
# IR_M89_RES sets both instead, for a comparison with sign-off's 0.01
set m8_res [expr {[info exists ::env(IR_M89_RES)] ? $::env(IR_M89_RES) : 8.4e-3}]
set m9_res [expr {[info exists ::env(IR_M89_RES)] ? $::env(IR_M89_RES) : 8.9e-3}]
set_layer_rc -layer M8 -resistance $m8_res
set_layer_rc -layer M9 -resistance $m9_res
puts "RES M8 $m8_res M9 $m9_res"

proc grid_summary { block tag } {
  set micron [$block getDbUnitsPerMicron]
  foreach net {VDD VSS} {
    set n [$block findNet $net]
    set shapes {}
    set area {}
    foreach sw [$n getSWires] {
      foreach box [$sw getWires] {
        if { [$box isVia] } {
          dict incr shapes via
          continue
        }
        set layer [[$box getTechLayer] getName]
        dict incr shapes $layer
        dict set area $layer [expr {[dict exists $area $layer] ? [dict get $area $layer] : 0.0}]
        dict set area $layer [expr {[dict get $area $layer] + double([$box getDX]) * [$box getDY] / $micron / $micron}]
      }
    }
    set pins 0
    foreach bterm [$n getBTerms] {
      incr pins [llength [$bterm getBPins]]
    }
    set text {}
    foreach layer [lsort [dict keys $area]] {
      lappend text "$layer [dict get $shapes $layer] [format %.0f [dict get $area $layer]]um2"
    }
    if { $tag ne "ripped" } {
      set centres {}
      foreach sw [$n getSWires] {
        foreach box [$sw getWires] {
          if { ![$box isVia] && [[$box getTechLayer] getName] eq "M8" } {
            lappend centres [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
          }
        }
      }
      puts "M8Y $tag $net [lsort -real -unique $centres]"
    }
    puts "GRID $tag $net swires [llength [$n getSWires]] vias [expr {[dict exists $shapes via] ? [dict get $shapes via] : 0}] bpins $pins : [join $text {, }]"
  }
}

grid_summary $block as_built

if { $grid ne "" } {
  # the database holds no grid definitions, so the built grid is defined
  # again from the flow's script and ripped up before the variant is built
  source [file join [file dirname [file normalize [info script]]] .. flow scripts top_pdn.tcl]
  pdngen -ripup
  pdngen -reset
  grid_summary $block ripped
  source $grid
  pdngen
  grid_summary $block rebuilt
  if { [info exists ::env(IR_GRID_ONLY)] } {
    exit
  }
}

# cells without a place yet fail the connectivity check, so their supply
# pins are let go in this session (the database is never written)
set unplaced 0
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && !([info exists ::env(IR_TAPS_ONLY)] && [[$inst getMaster] getType] ne "CORE_WELLTAP") } {
    continue
  }
  incr unplaced
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      $iterm disconnect
    }
  }
}
puts "UNPLACED $unplaced instances left off the grid"

# instance power
set tiles {}
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "sxt_tile" } {
    lappend tiles $inst
  } elseif { [$master getType] eq "CORE_WELLTAP" && [$inst isPlaced] } {
    lappend taps $inst
  }
}
# taps in the rows above the tiles are left out of the top's share: those
# rows are fed only from the channels, and the top's logic sits in the spine,
# the ends and the channels
set tile_boxes {}
foreach inst $tiles {
  lappend tile_boxes [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]]
}
set kept {}
foreach inst $taps {
  lassign [$inst getLocation] x y
  set above 0
  foreach box $tile_boxes {
    lassign $box x0 x1 y1
    if { $x >= $x0 && $x < $x1 && $y >= $y1 } {
      set above 1
    }
  }
  if { !$above } {
    lappend kept $inst
  }
}
set taps $kept
# the top's own cells are not placed at the floorplan, so their share sits
# on the top's tap cells, which lie where those cells will go
foreach inst $tiles {
  set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
}
if { [llength $taps] > 0 && $top_power > 0 } {
  set tap_power [expr {$top_power / [llength $taps]}]
  foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power $tap_power
  }
}
puts "POWER tiles [llength $tiles] x $tile_power W, taps [llength $taps] sharing $top_power W"
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0

# feed points at the bump pads (scripts/bump_sources.py of the project)
set die [$block getDieArea]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
proc pad_centres { first size } {
  set found {}
  for { set at $first } { $at + 8.0 <= $size } { set at [expr {$at + 50.0}] } {
    lappend found $at
  }
  return $found
}
foreach {net first volts} {VDD 25.0 0.7 VSS 50.0 0.0} {
  set file [open $out/$net.vsrc w]
  foreach y [pad_centres $first $height] {
    foreach x [pad_centres $first $width] {
      if { $source_mode eq "pads" } {
        puts $file "$x,$y,16.0,$volts"
      } else {
        foreach dy {-6.0 0.0 6.0} {
          foreach dx {-6.0 0.0 6.0} {
            puts $file "[expr {$x + $dx}],[expr {$y + $dy}],0.0,$volts"
          }
        }
      }
    }
  }
  close $file
}

# M7 tracks left for signals over each tile
# A track is lost where a 0.032 um wire on it would stand closer than the
# wide-wire spacing (0.072 um) to an M7 strap of either rail.
proc m7_share { block tiles } {
  set micron [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer M7]
  set track_grid [$block findTrackGrid $tech_layer]
  set xs [$track_grid getGridX]
  set keep [expr {round((0.016 + 0.072) * $micron)}]
  set straps {}
  foreach net {VDD VSS} {
    foreach sw [[$block findNet $net] getSWires] {
      foreach box [$sw getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M7" } {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set results {}
  foreach inst $tiles {
    set bbox [$inst getBBox]
    set x0 [$bbox xMin]
    set x1 [$bbox xMax]
    set ymid [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    set blocked {}
    foreach strap $straps {
      lassign $strap sx0 sx1 sy0 sy1
      if { $sy0 <= $ymid && $sy1 >= $ymid && $sx1 > $x0 - $keep && $sx0 < $x1 + $keep } {
        lappend blocked [list [expr {$sx0 - $keep}] [expr {$sx1 + $keep}]]
      }
    }
    set total 0
    set free 0
    foreach x $xs {
      if { $x - 16 < $x0 || $x + 16 > $x1 } {
        continue
      }
      incr total
      set ok 1
      foreach range $blocked {
        if { $x > [lindex $range 0] && $x < [lindex $range 1] } {
          set ok 0
          break
        }
      }
      incr free $ok
    }
    lappend results [$inst getName] $free $total
  }
  return $results
}
set share [m7_share $block $tiles]
set free_sum 0
set total_sum 0
foreach {name free total} $share {
  incr free_sum $free
  incr total_sum $total
}
foreach {name free total} $share {
  puts [format "M7SHARE %s %d of %d" $name $free $total]
}
if { $total_sum > 0 } {
  puts [format "M7SHARE free %d of %d tracks over the tiles, %.1f%%" $free_sum $total_sum [expr {100.0 * $free_sum / $total_sum}]]
}

proc run_ir { out tag } {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $out/$net.vsrc \
      -voltage_file $out/$net.$tag.csv
  }
}

run_ir $out base

if { $sweep } {
  # drop left when one layer group is made nearly ideal
  set nominal [list M7 1.25311E-02 M8 $m8_res M9 $m9_res]
  foreach layer {M9 M8 M7} {
    set_layer_rc -layer $layer -resistance 1e-7
    puts "SWEEP $layer ideal"
    run_ir $out ideal_$layer
    set_layer_rc -layer $layer -resistance [dict get $nominal $layer]
  }
  foreach via {V6 V7 V8} {
    set_layer_rc -via $via -resistance 1e-7
  }
  puts "SWEEP V6-V8 ideal"
  run_ir $out ideal_vias
  set_layer_rc -via V6 -resistance 8.20E-03
  set_layer_rc -via V7 -resistance 8.20E-03
  set_layer_rc -via V8 -resistance 6.30E-03
}

if { [info exists ::env(IR_WRITE_DEF)] } {
  write_def $out/grid.def
}
