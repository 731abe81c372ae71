# Paths that releases 1.3 and 1.4 changed, timed at the grade's period at one mode and corner, optionally with a
# swap list applied in the session alone: the ports whose first cells ECO 2 moved to their pins, the registers that
# ECO 3's fix reaches, and the SLVT share of the standard cells

source [file join [file dirname [info script]] grade2_cells.tcl]
foreach name {PORT_NAMES REGISTER_GROUPS REPORT DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 2090 "The environment variable $name is not set"
  }
}
grade2_load_timing
if {[info exists ::env(SWAPS)] && $::env(SWAPS) ne ""} {
  grade2_apply_swaps [grade2_read_swaps $::env(SWAPS)]
}

proc worst {side args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [grade2_ps $worst]
}

set report [open $::env(REPORT).new w]
puts $report [join {kind name endpoints setup_ps hold_ps} \t]

# Ports
foreach name $::env(PORT_NAMES) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    utl::error FLW 2091 "No port $name"
  }
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  puts $report [join [list port $name 1 [worst max $direction $port] [worst min $direction $port]] \t]
}

# Groups of registers, one a line: name, then instance patterns
set handle [open $::env(REGISTER_GROUPS)]
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set pins {}
  foreach pattern [lrange $line 1 end] {
    foreach inst [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet [get_full_name $inst]/D]
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 2092 "No register of group [lindex $line 0]"
  }
  puts $report [join [list group [lindex $line 0] [llength $pins] [worst max -to $pins] [worst min -to $pins]] \t]
}
close $handle

# SLVT share, counted as the own floorplan check counts it
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP BLOCK} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts $report [join [list share slvt $cells $slvt -] \t]
close $report
file rename -force $::env(REPORT).new $::env(REPORT)
utl::info FLW 2093 [format "SLVT %d of %d cells (%.2f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
