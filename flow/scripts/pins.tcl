proc ::pin_sort_key { name } {
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] } {
    return [format "%s %06d" $base $bit]
  }
  return [format "%s %06d" $name 0]
}

# places the named port groups in order along one die edge, spread evenly
# between the corner margins, one pin per track of the layer. Each group is
# a list of glob patterns, and every signal port must fall in some group.
proc ::place_edge_pins { edge layer_name margin groups } {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if { $edge == "south" || $edge == "north" } {
    set tracks [$grid getGridX]
    set low [expr {[$die xMin] + $margin * $dbu}]
    set high [expr {[$die xMax] - $margin * $dbu}]
  } else {
    set tracks [$grid getGridY]
    set low [expr {[$die yMin] + $margin * $dbu}]
    set high [expr {[$die yMax] - $margin * $dbu}]
  }
  set tracks [lmap track $tracks { expr {$track >= $low && $track <= $high ? $track : [continue]} }]

  set names {}
  foreach group $groups {
    set members {}
    foreach pattern $group {
      foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if { [string match $pattern $name] && [lsearch -exact $names $name] < 0
             && [lsearch -exact $members $name] < 0 } {
          lappend members $name
        }
      }
    }
    set keyed [lmap name $members { list [::pin_sort_key $name] $name }]
    foreach entry [lsort -dictionary -index 0 $keyed] {
      lappend names [lindex $entry 1]
    }
  }

  set count [llength $names]
  if { $count == 0 || $count > [llength $tracks] } {
    utl::error FLW 921 "$count pins do not fit on the $edge edge"
  }
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth 0.240
  set step [expr {$count > 1 ? ([llength $tracks] - 1) / double($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {[lindex $tracks [expr {int(round($index * $step))}]] / double($dbu)}]
    switch $edge {
      south { set location [list $along [expr {[$die yMin] / double($dbu) + $depth / 2}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu) - $depth / 2}]] }
      west { set location [list [expr {[$die xMin] / double($dbu) + $depth / 2}] $along] }
      east { set location [list [expr {[$die xMax] / double($dbu) - $depth / 2}] $along] }
    }
    if { $edge == "south" || $edge == "north" } {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  return $names
}

proc ::check_all_pins_placed { } {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      utl::error FLW 922 "port [$bterm getName] belongs to no pin group"
    }
  }
}
