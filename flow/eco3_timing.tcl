# Timing of a routed layout at one mode and corner: the whole block, and the
# registers that a metal-only fix changes

foreach name {ODB LIBERTY_FILES SPEF SDC MODE CORNER REGISTER_GROUPS REPORT TIMER_TCL THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 970 "The environment variable $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(REGISTER_GROUPS) $::env(TIMER_TCL) {*}$::env(SDC) {*}$::env(LIBERTY_FILES)] {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 971 "Cannot read $path"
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
proc ps {value} {
  if {$value eq "" || abs($value) > 1e29} {
    return -
  }
  return [format %.2f [expr {$value * $::ps_per_unit}]]
}

proc worst {kind pins} {
  set options [list -path_delay $kind -group_path_count 1]
  if {[llength $pins] > 0} {
    lappend options -to $pins
  }
  set worst ""
  foreach path [find_timing_paths {*}$options] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $::env(REPORT) w]
puts $report "mode\tcorner\tgroup\tendpoints\tsetup_ps\thold_ps"
puts $report "$::env(MODE)\t$::env(CORNER)\tblock\t-\t[ps [worst max {}]]\t[ps [worst min {}]]"

# Groups of registers, one pattern a line: name, then instance patterns
set handle [open $::env(REGISTER_GROUPS)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set group [lindex $line 0]
  set pins {}
  foreach pattern [lrange $line 1 end] {
    foreach inst [get_cells -quiet $pattern] {
      set data [get_pins -quiet [get_full_name $inst]/D]
      if {[llength $data] == 1} {
        lappend pins $data
      }
    }
  }
  if {[llength $pins] == 0} {
    puts $report "$::env(MODE)\t$::env(CORNER)\t$group\t0\t-\t-"
    continue
  }
  puts $report "$::env(MODE)\t$::env(CORNER)\t$group\t[llength $pins]\t[ps [worst max $pins]]\t[ps [worst min $pins]]"
}
close $handle
close $report
puts "Timing of $::env(MODE) at $::env(CORNER) in $::env(REPORT)"
