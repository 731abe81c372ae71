# Global-route overflow of a routed layout: a fresh global route of every
# net, with the layout flow's layer adjustments, in a session that saves
# nothing. The layout is read from its DEF, which holds no global routes.

foreach name {LEFS DEF REPORT THREADS FASTROUTE_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 960 "The environment variable $name is not set"
  }
}
set_thread_count $::env(THREADS)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $::env(REPORT)

set edges 0
set handle [open $::env(REPORT)]
while {[gets $handle line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    incr edges
  }
}
close $handle
puts "Global-route overflow: $edges edges"
