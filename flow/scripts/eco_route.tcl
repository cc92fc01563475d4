# detailed routing of an ECO round, in a session of its own
# The ECO round (eco_repair.tcl) writes its unrouted database into its
# results folder and starts this script once an attempt. The fill database
# is written only when the routing is left without violations; otherwise the
# session ends without it, and the round reads this log.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_unrouted.odb eco_unrouted.sdc

set attempt $::env(ECO_ROUTE_ATTEMPT)
set drc_report $::env(REPORTS_DIR)/eco_route_drc_$attempt.rpt
file delete $drc_report
detailed_route -droute_end_iter $::env(ECO_ROUTE_ITER) -verbose 1 -output_drc $drc_report

set violations 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  foreach line [split [read $report] \n] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr violations
    }
  }
  close $report
}
if { $violations > 0 } {
  utl::warn FLW 994 "ECO: $violations routing violations left after $::env(ECO_ROUTE_ITER) iterations"
  exit 1
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
