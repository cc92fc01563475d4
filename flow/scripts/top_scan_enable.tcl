# scan enable tree of the top
# scan_en reaches about 3,600 SE pins of the top's scan flops and clock gates
# and the eight tiles' scan_en pins, spread over the whole strip. The
# placer's repair buffers such a net for slew and load only, in a series of
# buffers that winds along the strip from load to load; the flow then gave
# that series no setup check, since scan_en changes only under the 10 ns
# shift clocks. Here the placer's buffers on the net are taken out and the
# net gets a tree of three levels instead:
# - each load joins a group of at most 16 in a 30 um column, neighbours in y,
#   behind a BUFx4 at the group's centre;
# - the group buffers join clusters of at most 8 in a 100 um column, behind a
#   BUFx8 at the cluster's centre;
# - a BUFx12 at the port drives a trunk along the spine, with a BUFx12
#   repeater every 100 um, and each cluster hangs on the trunk's segment at
#   its own x.
# The flow's SDC holds scan_en to 6.5 ns once the clock trees are built, so
# that later repair keeps within the shift mode's budget. Sourced at the
# start of the hook after the placer's repair (top_constant_nets.tcl), so
# every stage after it sees the tree.

namespace eval ::scan_enable {
  variable block [ord::get_db_block]
  variable micron [[ord::get_db_block] getDbUnitsPerMicron]
  variable spine_y [expr {[[[ord::get_db_block] getCoreArea] yMin] + 6 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  variable made 0

  proc master { name } {
    set master [[ord::get_db] findMaster $name]
    if { $master eq "NULL" } {
      utl::error FLW 981 "scan enable tree: no master $name"
    }
    return $master
  }

  # a buffer at x y (database units) on net in, driving the iterms in loads;
  # returns the buffer
  proc buffer { kind cell in loads x y } {
    variable block
    variable made
    set name scan_enable_${kind}_$made
    incr made
    set inst [odb::dbInst_create $block [master $cell] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in
    set out [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $out
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    return $inst
  }

  # groups of {x y item} entries: columns of width (um) from west to east,
  # each column's entries in order of y, in runs of at most size. Returns
  # {centre_x centre_y items} for each group.
  proc groups { entries width size } {
    variable micron
    if { ![llength $entries] } {
      return {}
    }
    set step [expr {$width * $micron}]
    set west [tcl::mathfunc::min {*}[lmap entry $entries { lindex $entry 0 }]]
    set columns [dict create]
    foreach entry $entries {
      dict lappend columns [expr {int(([lindex $entry 0] - $west) / $step)}] $entry
    }
    set found {}
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -integer -index 1 [dict get $columns $column]]
      for { set i 0 } { $i < [llength $members] } { incr i $size } {
        set run [lrange $members $i [expr {$i + $size - 1}]]
        set count [llength $run]
        lappend found [list \
          [expr {[tcl::mathop::+ {*}[lmap entry $run { lindex $entry 0 }]] / $count}] \
          [expr {[tcl::mathop::+ {*}[lmap entry $run { lindex $entry 1 }]] / $count}] \
          [lmap entry $run { lindex $entry 2 }]]
      }
    }
    return $found
  }

  proc build { port } {
    variable block
    variable micron
    variable spine_y
    set bterm [$block findBTerm $port]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      utl::error FLW 982 "scan enable tree: no net on port $port"
    }
    set root [$bterm getNet]

    # the placer's buffers on the net, and the loads behind them
    set buffers {}
    set nets {}
    set loads {}
    set queue [list $root]
    while { [llength $queue] } {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if { [string match INV* $name] } {
          utl::error FLW 983 "scan enable tree: inverter [$inst getName] on the net, which the rebuild does not keep"
        }
        if { [string match BUF* $name] || [string match HB* $name] } {
          lappend buffers $inst
          set out [[$inst findITerm Y] getNet]
          if { $out ne "NULL" } {
            lappend nets $out
            lappend queue $out
          }
        } else {
          lappend loads $iterm
        }
      }
    }
    if { [llength $loads] < 100 } {
      utl::error FLW 984 "scan enable tree: only [llength $loads] loads on $port"
    }

    # every load straight on the port's net, the placer's buffers gone
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $root
    }
    foreach inst $buffers {
      odb::dbInst_destroy $inst
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }

    # groups behind BUFx4
    set entries {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        utl::error FLW 985 "scan enable tree: load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no location"
      }
      lappend entries [list $x $y $iterm]
    }
    set group_inputs {}
    foreach group [groups $entries 30 16] {
      lassign $group x y members
      set inst [buffer group BUFx4_ASAP7_75t_L $root $members $x $y]
      lappend group_inputs [list $x $y [$inst findITerm A]]
    }

    # clusters behind BUFx8
    set clusters {}
    foreach cluster [groups $group_inputs 100 8] {
      lassign $cluster x y members
      set inst [buffer cluster BUFx8_ASAP7_75t_L $root $members $x $y]
      lappend clusters [list $x $y [$inst findITerm A]]
    }

    # the trunk from the port eastwards along the spine
    lassign [$bterm getFirstPinLocation] found port_x port_y
    set step [expr {100 * $micron}]
    set at [expr {$port_x + 2 * $micron}]
    set trunk [[[buffer root BUFx12_ASAP7_75t_L $root {} $at $spine_y] findITerm Y] getNet]
    set repeaters 0
    foreach cluster [lsort -integer -index 0 $clusters] {
      lassign $cluster x y input
      while { $x - $at > $step } {
        set at [expr {$at + $step}]
        set trunk [[[buffer trunk BUFx12_ASAP7_75t_L $trunk {} $at $spine_y] findITerm Y] getNet]
        incr repeaters
      }
      $input disconnect
      $input connect $trunk
    }
    global_connect
    utl::info FLW 986 "scan enable tree on $port: [llength $buffers] buffers taken out, [llength $loads] loads\
      in [llength $group_inputs] groups and [llength $clusters] clusters, $repeaters trunk repeaters."
  }
}

::scan_enable::build scan_en
