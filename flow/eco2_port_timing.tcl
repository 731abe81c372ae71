# Setup and hold of the paths through listed ports, on a routed layout at one corner

foreach name {ODB LIBERTY_FILES SPEF SDC PORTS REPORT TIMER_TCL THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "The environment variable $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(PORTS) $::env(TIMER_TCL) {*}$::env(SDC) {*}$::env(LIBERTY_FILES)] {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 991 "Cannot read $path"
  }
}
set_thread_count $::env(THREADS)

foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(TIMER_TCL)

set ::ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc worst {port kind} {
  set options [list -path_delay $kind -group_path_count 1]
  if {[get_property $port direction] eq "input"} {
    lappend options -from $port
  } else {
    lappend options -to $port
  }
  set paths [find_timing_paths {*}$options]
  if {[llength $paths] == 0} {
    utl::error FLW 992 "No $kind path through port [get_full_name $port]"
  }
  return [format %.2f [expr {[get_property [lindex $paths 0] slack] * $::ps_per_unit}]]
}

set handle [open $::env(PORTS)]
set report [open $::env(REPORT) w]
puts $report "port\tdirection\tsetup_ps\thold_ps"
set count 0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set port [get_ports [lindex $line 0]]
  if {[llength $port] != 1} {
    utl::error FLW 993 "No port [lindex $line 0]"
  }
  puts $report "[get_full_name $port]\t[get_property $port direction]\t[worst $port max]\t[worst $port min]"
  incr count
}
close $handle
close $report
puts "Port timing: $count ports in $::env(REPORT)"
