# Parasitics of the routed block

foreach name {ODB RCX_RULES SPEF_FILES THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 983 "The environment variable $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(RCX_RULES)] {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 984 "Cannot read $path"
  }
}
set_thread_count $::env(THREADS)
read_db $::env(ODB)

# The kit's rules hold one model, so every corner's file gets the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach spef $::env(SPEF_FILES) {
  write_spef $spef
  if {![file isfile $spef] || [file size $spef] == 0} {
    utl::error FLW 985 "Nothing was written to $spef"
  }
}
