# Constraints of one mode, resolved on the routed block

foreach name {LEFS DEF SDC SDC_OUT MODE CORNERS THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 986 "The environment variable $name is not set"
  }
}
foreach path [list $::env(DEF) $::env(SDC) {*}$::env(LEFS)] {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 987 "Cannot read $path"
  }
}
set_thread_count $::env(THREADS)

# Layout with every corner loaded
# The port budgets count from the register nearest the mean clock arrival at every corner loaded, so one reference
# serves both corners of the views.
foreach lef $::env(LEFS) {
  read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env(LIBERTY_FILES_$corner) {
    read_liberty -corner $corner $library
  }
}
read_def $::env(DEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# Constraints of the built tree
set ::clock_tree_built 1
# A speed grade's core period, as the project's constraints take it
if {[info exists ::env(CLK_PERIOD_PS)] && $::env(CLK_PERIOD_PS) ne ""} {
  set ::dhf_clk_period $::env(CLK_PERIOD_PS)
}
read_sdc $::env(SDC)
if {[llength [all_clocks]] == 0} {
  utl::error FLW 988 "$::env(SDC) defines no clock"
}

write_sdc -no_timestamp -digits 4 $::env(SDC_OUT).body
set handle [open $::env(SDC_OUT).body]
set body [read $handle]
close $handle
file delete $::env(SDC_OUT).body
set handle [open $::env(SDC_OUT) w]
puts $handle "# dhf $::env(MODE) mode as resolved on the routed block, times in ps and loads in fF"
puts -nonewline $handle $body
close $handle
