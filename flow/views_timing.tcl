# Parasitics and timing model of the routed block at one corner

proc require_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 970 "Cannot read $path"
  }
}

proc check_written {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    utl::error FLW 971 "Nothing was written to $path"
  }
}

foreach name {ODB LIBERTY_FILES SDC RCX_RULES CORNER SPEF LIBERTY THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 972 "The environment variable $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SDC) $::env(RCX_RULES) {*}$::env(LIBERTY_FILES)] {
  require_file $path
}
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# Libraries and layout
define_corners $corner
foreach library $::env(LIBERTY_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(ODB)

# Constraints of the built tree
# The port budgets count from the mean clock arrival at the registers only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[llength [all_clocks]] == 0} {
  utl::error FLW 973 "$::env(SDC) defines no clock"
}
set_propagated_clock [all_clocks]

# Extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
check_written $::env(SPEF)
read_spef -corner $corner $::env(SPEF)

# Slack at this corner
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max
report_worst_slack -min

# Model
write_timing_model -corner $corner -library_name dhf_$corner $::env(LIBERTY)
check_written $::env(LIBERTY)
