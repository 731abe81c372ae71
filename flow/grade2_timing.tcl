# Timing of a routed layout at one mode and corner at the grade's period, optionally with a swap list applied in the
# session alone: the worst slack and every endpoint's

source [file join [file dirname [info script]] grade2_cells.tcl]
foreach name {MODE CORNER REPORT_DIR DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 2050 "The environment variable $name is not set"
  }
}
grade2_load_timing
set tag $::env(MODE)_$::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

if {[info exists ::env(SWAPS)] && $::env(SWAPS) ne ""} {
  set rows [grade2_read_swaps $::env(SWAPS)]
  grade2_apply_swaps $rows
  utl::info FLW 2051 "[llength $rows] swaps of $::env(SWAPS) applied in this session"
}

set summary [open $report_dir/$tag.summary.new w]
foreach side {max min} check {setup hold} {
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  puts $summary [format "%-5s wns %9s ps  tns %11s ps  failing endpoints %d" $check \
    [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]] \
    [format %.2f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]] [llength $failing]]
}
close $summary

foreach side {max min} check {setup hold} {
  set all [open $report_dir/$tag.${check}_all.tsv w]
  puts $all "slack_ps\tstartpoint\tendpoint"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    puts $all [join [list [grade2_ps [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]] \t]
  }
  close $all
}
file rename -force $report_dir/$tag.summary.new $report_dir/$tag.summary
utl::info FLW 2052 "Timing of $tag written to $report_dir"
