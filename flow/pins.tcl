# Pin placement from the pin order file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set south {}
set west {}
set handle [open $::env(PIN_ORDER_FILE)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(south|west)\s+(\S+)$} $line -> edge name]} {
    utl::error FLW 901 "Unreadable line in $::env(PIN_ORDER_FILE): $line"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 902 "Pin $name of the pin order file is not a port of the design"
  }
  lappend $edge $name
}
close $handle

set unplaced [expr {[llength [$block getBTerms]] - [llength $south] - [llength $west]}]
if {$unplaced != 0} {
  utl::error FLW 903 "$unplaced ports are missing from the pin order file"
}

# Track positions of a layer across its preferred direction
proc pin_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# First free track at or after a position
proc next_track {tracks position previous} {
  set index [lsearch -bisect -integer -increasing $tracks $position]
  if {$index < 0 || [lindex $tracks $index] < $position} {
    incr index
  }
  while {$index < [llength $tracks] && [lindex $tracks $index] <= $previous} {
    incr index
  }
  if {$index >= [llength $tracks]} {
    utl::error FLW 904 "No track left for a pin at database position $position"
  }
  return [lindex $tracks $index]
}

# South: camera A, eye, camera B spread evenly over the core width
set layer $::env(SOUTH_PIN_LAYER)
set tracks [pin_tracks $layer]
set count [llength $south]
set step [expr {double([$core dx]) / $count}]
set previous -1
set index 0
foreach name $south {
  set position [expr {round([$core xMin] + ($index + 0.5) * $step)}]
  set previous [next_track $tracks $position $previous]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double($previous) / $dbu}] [expr {double([$die yMin]) / $dbu}]] \
    -force_to_die_boundary
  incr index
}

# West: clocks, resets, register port and scan in the southern third
set layer $::env(WEST_PIN_LAYER)
set tracks [pin_tracks $layer]
set bottom [expr {[$core yMin] + 2 * $dbu}]
set top [expr {[$die yMin] + [$die dy] / 3 - 2 * $dbu}]
set step [expr {double($top - $bottom) / [llength $west]}]
set previous -1
set index 0
foreach name $west {
  set position [expr {round($bottom + ($index + 0.5) * $step)}]
  set previous [next_track $tracks $position $previous]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {double([$die xMin]) / $dbu}] [expr {double($previous) / $dbu}]] \
    -force_to_die_boundary
  incr index
}

utl::info FLW 905 "Placed [llength $south] south and [llength $west] west pins"
