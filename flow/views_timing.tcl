# Timing model of the routed block at one corner

foreach name {ODB LIBERTY_FILES SDC SPEF CORNER LIBERTY THREADS TIMER_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 972 "The environment variable $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SDC) $::env(SPEF) $::env(TIMER_TCL) {*}$::env(LIBERTY_FILES)] {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 970 "Cannot read $path"
  }
}
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Libraries, layout and parasitics
define_corners $corner
foreach library $::env(LIBERTY_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)
read_spef -corner $corner $::env(SPEF)

# Resolved constraints
read_sdc $::env(SDC)
if {[llength [all_clocks]] == 0} {
  utl::error FLW 973 "$::env(SDC) defines no clock"
}

# Timer settings of the router
source $::env(TIMER_TCL)

# Slack at this corner
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

# Model
write_timing_model -corner $corner -library_name dhf_$corner $::env(LIBERTY)
if {![file isfile $::env(LIBERTY)] || [file size $::env(LIBERTY)] == 0} {
  utl::error FLW 971 "Nothing was written to $::env(LIBERTY)"
}
