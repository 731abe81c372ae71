# Hold at FF through the chosen swaps, one mode a session: the margin before and after them, and the swaps that a
# hold path under the margin takes back

source [file join [file dirname [info script]] grade2_cells.tcl]
foreach name {CHOICE HOLD_MARGIN_PS HOLD_CELLS BARRED DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 2040 "The environment variable $name is not set"
  }
}
grade2_load_timing
set margin [expr {$::env(HOLD_MARGIN_PS) / $::ps_per_unit}]

# The chosen swaps, from the chooser's table
set swaps {}
set handle [open $::env(CHOICE)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name from to
  dict set swaps $name [list $from $to]
}
close $handle

proc worst_hold {name} {
  set worst ""
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] ne "output"} continue
    set slack [get_property $pin slack_min]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_hold {label} {
  set failing [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $::margin]]
  utl::info FLW 2041 [format "%s: hold WNS %.2f ps, %d endpoints under the %s ps margin" $label \
    [expr {[sta::worst_slack_cmd min] * 1e12}] $failing $::env(HOLD_MARGIN_PS)]
}

set before {}
dict for {name change} $swaps {
  dict set before $name [worst_hold $name]
}
report_hold "Before the swaps"
dict for {name change} $swaps {
  replace_cell [get_cells $name] [lindex $change 1]
}
report_hold "After the swaps"

# A hold path under the margin gives back its swapped gates, slowest first, until it meets the margin
set barred {}
set short {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set end [get_full_name [get_property $path_end endpoint]]
  set swapped {}
  foreach step [grade2_path_steps $path_end] {
    lassign $step kind name master delay
    if {$kind eq "cell" && [dict exists $swaps $name] && ![dict exists $barred $name]} {
      lappend swapped [list $name $delay]
    }
  }
  if {[llength $swapped] == 0} {
    lappend short [list $end [get_property $path_end slack]]
    continue
  }
  foreach entry [lsort -real -decreasing -index 1 $swapped] {
    set name [lindex $entry 0]
    replace_cell [get_cells $name] [lindex [dict get $swaps $name] 0]
    dict set barred $name $end
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports $end]
    }
    if {[get_property $pin slack_min] >= $margin} break
  }
}
report_hold "After the swaps that hold took back"
set negative 0
foreach entry [lrange $short 0 9] {
  lassign $entry end slack
  utl::warn FLW 2042 "Hold under the margin with no swapped gate on the path: $end [grade2_ps $slack] ps"
}
foreach entry $short {
  if {[lindex $entry 1] < 0} {
    incr negative
  }
}

set cells [open $::env(HOLD_CELLS) w]
puts $cells [join {cell from to before_ps after_ps taken_back} \t]
dict for {name change} $swaps {
  puts $cells [join [list $name {*}$change [grade2_ps [dict get $before $name]] [grade2_ps [worst_hold $name]] \
    [expr {[dict exists $barred $name] ? [dict get $barred $name] : "-"}]] \t]
}
close $cells

set handle [open $::env(BARRED) a]
dict for {name end} $barred {
  puts $handle "$name $end"
}
close $handle
utl::info FLW 2043 "[dict size $barred] swaps taken back for hold, [llength $short] hold paths under the margin without one"
if {$negative > 0} {
  utl::error FLW 2044 "$negative hold paths fail with no swapped gate on them"
}
