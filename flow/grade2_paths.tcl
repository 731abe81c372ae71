# Failing setup paths of release 1.4 at the grade's period, functional mode at SS: what each path holds, and its
# slack by estimate with every LVT gate on it that a swap may take swapped to SLVT

source [file join [file dirname [info script]] grade2_cells.tcl]
foreach name {PATHS PATH_CELLS DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 2030 "The environment variable $name is not set"
  }
}
grade2_load_timing

proc endpoint_slack {end} {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports $end]
  }
  return [get_property [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0] slack]
}

set paths [open $::env(PATHS) w]
puts $paths [join {endpoint startpoint slack_ps cells lvt swappable slvt registers cell_ps wire_ps swappable_ps \
  all_swapped_ps} \t]
set path_cells [open $::env(PATH_CELLS) w]
puts $path_cells [join {endpoint cell master vt delay_ps kept} \t]
set failing [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0]
foreach path_end $failing {
  set end [get_full_name [get_property $path_end endpoint]]
  set counts [dict create cells 0 lvt 0 swappable 0 slvt 0 registers 0]
  set cell_ps 0.0
  set wire_ps 0.0
  set swappable_ps 0.0
  set swaps {}
  foreach step [grade2_path_steps $path_end] {
    lassign $step kind name master delay
    if {$kind eq "wire"} {
      set wire_ps [expr {$wire_ps + $delay}]
      continue
    }
    dict incr counts cells
    set cell_ps [expr {$cell_ps + $delay}]
    set vt [grade2_vt $master]
    set kept [grade2_kept [[ord::get_db_block] findInst $name]]
    if {$kept eq "register"} {
      dict incr counts registers
    } elseif {$vt eq "SL"} {
      dict incr counts slvt
    } elseif {$vt eq "L"} {
      dict incr counts lvt
      if {$kept eq "" && [grade2_twin $master SL] eq ""} {
        set kept "no twin"
      }
      if {$kept eq ""} {
        dict incr counts swappable
        set swappable_ps [expr {$swappable_ps + $delay}]
        lappend swaps [list $name $master]
      }
    }
    puts $path_cells [join [list $end $name $master [expr {$vt eq "" ? "-" : $vt}] [format %.2f $delay] \
      [expr {$kept eq "" ? "-" : $kept}]] \t]
  }

  # Every swappable gate of this path swapped, the slack read, and the gates put back
  set estimate [grade2_ps [get_property $path_end slack]]
  if {[llength $swaps] > 0} {
    foreach swap $swaps {
      replace_cell [get_cells [lindex $swap 0]] [grade2_twin [lindex $swap 1] SL]
    }
    set estimate [grade2_ps [endpoint_slack $end]]
    foreach swap $swaps {
      replace_cell [get_cells [lindex $swap 0]] [lindex $swap 1]
    }
  }
  puts $paths [join [list $end [get_full_name [get_property $path_end startpoint]] \
    [grade2_ps [get_property $path_end slack]] {*}[dict values $counts] [format %.2f $cell_ps] [format %.2f $wire_ps] \
    [format %.2f $swappable_ps] $estimate] \t]
}
close $paths
close $path_cells
utl::info FLW 2031 "[llength $failing] failing endpoints written to $::env(PATHS)"
