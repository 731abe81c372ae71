# Release 1.5 on release 1.4's routed database: the committed Vt swaps, and no other change

source $::env(SCRIPTS_DIR)/load.tcl
load_design grade2_0_start.odb grade2_0_start.sdc
source [file join [file dirname [info script]] grade2_cells.tcl]
set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)

# The constraints must be the grade's
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(GRADE2_PERIOD_PS)) > 0.01} {
  utl::error FLW 2080 "The core clock reads $period ps after loading, not $::env(GRADE2_PERIOD_PS)"
}

# The list
set rows [grade2_read_swaps $::env(GRADE2_SWAPS)]
if {[llength $rows] == 0} {
  utl::error FLW 2081 "$::env(GRADE2_SWAPS) lists no swap"
}
set refused [grade2_refused $rows]
if {$refused > 0} {
  utl::error FLW 2082 "$refused rows of $::env(GRADE2_SWAPS) are refused"
}

# Swaps in the database alone. Twins share footprint, pins and drawn layers, so no wire needs to move, and any
# difference from the start but the listed masters stops the stage.
set start [grade2_snapshot]
grade2_apply_swaps $rows odb
set differences [grade2_compare $start [grade2_snapshot] $rows]
if {$differences > 0} {
  utl::error FLW 2083 "$differences differences from release 1.4 beside the [llength $rows] listed swaps, so the stage stops"
}

set kinds {}
set report [open $report_dir/grade2_swaps.rpt w]
puts $report [format "%-60s %-26s %-26s %s" cell from to group]
foreach row $rows {
  lassign $row name from to group
  dict incr kinds "[grade2_vt $from] to [grade2_vt $to]"
  puts $report [format "%-60s %-26s %-26s %s" $name $from $to $group]
}
close $report
dict for {kind number} $kinds {
  utl::info FLW 2084 "$number swaps $kind"
}
utl::info FLW 2085 "[llength $rows] swaps between Vt twins, and no cell moved, added or removed and no net changed"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/grade2_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
