# slang leaves the local parameters of a black-boxed module on its
# instances, and OpenROAD's netlist reader rejects a parameterized cell, so
# they are removed before synthesis.
foreach module $::env(SYNTH_BLACKBOXES) {
  set names {}
  foreach line [split [tee -q -s result.string dump t:$module] \n] {
    if { [regexp {^\s*parameter\s+\\(\S+)\s} $line -> name] && $name ni $names } {
      lappend names $name
    }
  }
  foreach name $names {
    setparam -unset $name t:$module
  }
  puts "black box $module: removed parameters $names"
}
