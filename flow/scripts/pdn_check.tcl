# every supply shape and every placed cell joined to the block pins. This
# runs on the placed design, since the floorplan's tie cells stand at
# provisional places until global placement.
foreach net {VDD VSS} {
  if { ![check_power_grid -net $net -error_file $::env(REPORTS_DIR)/3_pdn_$net.rpt] } {
    utl::error FLW 971 "$net grid is not connected, see 3_pdn_$net.rpt"
  }
}
