# scan_replace stops on ASAP7, so each DFFHQNx<n> is rebuilt as SDFHx<n>
# of the same Vt under the same name. Flops whose names match a pattern in
# SCAN_EXCLUDE (reset synchronizers, first synchronizer stages) stay as
# they are.

set block [ord::get_db_block]
set db [ord::get_db]
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {}}]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    continue
  }
  set name [$inst getName]
  set excluded 0
  foreach pattern $exclude {
    if { [string match $pattern $name] } {
      set excluded 1
      break
    }
  }
  if { $excluded } {
    lappend kept $name
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]
  if { $scan_master == "NULL" } {
    utl::error FLW 901 "no scan twin for $master_name"
  }
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $term] connect $net
    }
  }
  incr swapped
}

utl::info FLW 902 "scan swap: $swapped flops to SDFH, [llength $kept] kept"
foreach name $kept {
  puts "  kept $name"
}
