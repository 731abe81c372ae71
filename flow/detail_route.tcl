# Post-route hold repair
source $::env(ROUTE_ECO_TCL)

# Router violations stop the flow

set markers 0
set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $report
utl::info FLW 960 "$markers router violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_failed.odb
  utl::error FLW 961 "Detailed routing left $markers violations, listed in 5_route_drc.rpt"
}
