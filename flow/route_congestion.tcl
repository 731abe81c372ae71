# Global-route congestion that a routed database holds: its stored global
# routes, reported again against the layout flow's adjusted capacities, in a
# session that saves nothing

foreach name {ODB REPORT THREADS FASTROUTE_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "The environment variable $name is not set"
  }
}
set_thread_count $::env(THREADS)
read_db $::env(ODB)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
file delete -force $::env(REPORT)
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $::env(REPORT)

if {![file exists $::env(REPORT)]} {
  utl::error FLW 961 "The global route wrote no congestion report"
}
set edges 0
set handle [open $::env(REPORT)]
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr edges
  }
}
close $handle
puts "Global-route overflow: $edges edges"
