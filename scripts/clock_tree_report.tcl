set verdict_name "CLOCK TREE"
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set port_percent [setting CLOCK_PORT_PERCENT 5]
set port_ps [setting CLOCK_PORT_PS 30]
set skew_limit [setting CLOCK_SKEW_PS ""]
set insertion_limit [setting CLOCK_INSERTION_PS ""]
set label [dict get {sxt_top top sxt_tile tile} $level]

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# clock arrival of each sink
# A sink is the clock pin of a register or of an SRAM. Its arrival is taken
# midway between the early and the late arrival of the rising edge, so the
# 5% derates cancel.
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set memories {}
foreach memory [get_cells -quiet -hierarchical -filter "is_memory == 1"] {
  dict set memories [get_full_name $memory] 1
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set arrivals {}
set unclocked {}
foreach pin [dict values $sinks] {
  set clocks [get_property $pin clocks]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || ![string is double -strict $early] || ![string is double -strict $late]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set arrival [expr {([picoseconds $early] + [picoseconds $late]) / 2.0}]
  dict set arrivals [get_name [lindex $clocks 0]] $name $arrival
}
puts "sinks: [dict size $sinks] clock pins of registers and SRAMs"
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks without exactly one clock, for example [lindex $unclocked 0]"
}

proc part {name} {
  if {[dict exists $::memories [file dirname $name]]} {
    return "[owner $name] SRAM"
  }
  return "[owner $name] register"
}

# insertion and skew of each clock
set means {}
set expected [dict get {sxt_top {clk_core clk_fabric} sxt_tile {clk_core}} $level]
foreach clock $expected {
  if {![dict exists $arrivals $clock]} {
    fail "$clock reaches no sink"
    continue
  }
  set pins [dict get $arrivals $clock]
  lassign [statistics [dict values $pins]] low mean high
  set skew [expr {$high - $low}]
  puts [format "%-10s %6d sinks  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %6.1f ps" \
          $clock [dict size $pins] $low $mean $high $skew]
  set parts {}
  dict for {pin arrival} $pins {
    dict lappend parts [part $pin] $arrival
  }
  foreach key [lsort [dict keys $parts]] {
    lassign [statistics [dict get $parts $key]] part_low part_mean part_high
    puts [format "  %-32s %6d  min %6.1f  mean %6.1f  max %6.1f ps" \
            $key [llength [dict get $parts $key]] $part_low $part_mean $part_high]
  }
  puts [format "FIGURE insertion_ps %s %s %s %.1f" $label $corner $clock $mean]
  puts [format "FIGURE skew_ps %s %s %s %.1f" $label $corner $clock $skew]
  dict set means $clock $mean
  if {$skew_limit ne "" && $skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
  }
  if {$insertion_limit ne "" && $high > $insertion_limit} {
    fail [format "%s insertion %.1f ps over %s ps" $clock $high $insertion_limit]
  }
}

# port registers
# The registers on port paths must sit within 5% of the period or 30 ps of
# the clock's mean arrival, whichever is wider (sign-off's rule for ASAP7).
proc port_registers {inputs outputs} {
  set instances {}
  if {[llength $inputs]} {
    foreach pin [sta::get_fanout -flat -endpoints_only -from [get_ports $inputs]] {
      lappend instances [get_full_name [$pin instance]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [sta::get_fanin -flat -startpoints_only -to [get_ports $outputs]] {
      lappend instances [get_full_name [$pin instance]]
    }
  }
  return [lsort -unique $instances]
}

if {$level eq "sxt_top"} {
  set port_clock clk_fabric
  set port_groups [dict create \
    west [port_registers {in_valid in_data*} {in_ready}] \
    east [port_registers {out_ready} {out_valid out_data*}]]
} else {
  set port_clock clk_core
  set port_groups [dict create \
    ports [port_registers {rst_n tile_id* bcast_* cfg_valid cfg_all cfg_tile* cfg_kind* cfg_addr* cfg_data* rec_ready} \
             {stall_req cfg_ack rec_valid rec_data*}]]
}

if {[dict exists $means $port_clock]} {
  set period [picoseconds [get_property [get_clocks $port_clock] period]]
  set limit [expr {max($period * $port_percent / 100.0, $port_ps)}]
  set mean [dict get $means $port_clock]
  set source [expr {$port_percent == 5 && $port_ps == 30 ? "sign-off's rule for ASAP7" : "as given"}]
  puts [format "port registers on %s: within %.1f ps of the mean %.1f ps, the wider of %s%% of %.0f ps and %s ps (%s)" \
          $port_clock $limit $mean $port_percent $period $port_ps $source]
  set clock_pins {}
  dict for {pin arrival} [dict get $arrivals $port_clock] {
    dict lappend clock_pins [file dirname $pin] $pin $arrival
  }
  set group_means {}
  dict for {group instances} $port_groups {
    set values {}
    set worst ""
    foreach instance $instances {
      if {![dict exists $clock_pins $instance]} {
        continue
      }
      foreach {pin arrival} [dict get $clock_pins $instance] {
        lappend values $arrival
        if {$worst eq "" || abs($arrival - $mean) > abs([lindex $worst 1] - $mean)} {
          set worst [list $pin $arrival]
        }
      }
    }
    if {![llength $values]} {
      fail "no $port_clock register found on the $group port paths"
      continue
    }
    lassign [statistics $values] low group_mean high
    dict set group_means $group $group_mean
    puts [format "  %-6s %4d registers  min %6.1f  mean %6.1f  max %6.1f ps  worst %s" \
            $group [llength $values] $low $group_mean $high [lindex $worst 0]]
    # a figure only: sign-off's clocks check judges the port registers of
    # each level, and this report adds the flat view across the tiles
    set deviation [expr {abs([lindex $worst 1] - $mean)}]
    puts [format "FIGURE port_register_offset_ps %s %s %s %s %.1f (window %.1f)" \
            $label $corner $port_clock $group $deviation $limit]
  }
  if {[dict exists $group_means west] && [dict exists $group_means east]} {
    set difference [expr {[dict get $group_means east] - [dict get $group_means west]}]
    puts [format "FIGURE port_skew_ps %s %s %s %.1f" $label $corner $port_clock $difference]
  }
}

verdict
