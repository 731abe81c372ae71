# SRAM columns hung from the north edge, pin edges facing the canyons

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]

# Find the macros by master and hierarchical name
set level0 {}
set level1 {}
set level2 {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  incr count
  set name [$inst getName]
  set cell [$master getName]
  if {$cell eq "fakeram7_64x256" && [regexp {^u_l0_(west|east)\W.*?(?:buffer|_b)\W*(\d+).*?(?:parity|_p)\W*(\d+)} $name -> half buffer parity]} {
    dict set level0 $half $parity $buffer $inst
  } elseif {[regexp {^u_pull_stream\W.*level([12])} $name -> level]
            && [regexp {(\d+)} [regsub {level[12]} $name {}] -> set]
            && $cell eq [expr {$level == 1 ? "fakeram7_64x256" : "fakeram7_128x64"}]} {
    dict set level$level $set $inst
  } else {
    utl::error FLW 910 "Macro $name ($cell) has no place in the floorplan"
  }
}
foreach half {west east} {
  foreach parity {0 1} {
    foreach buffer {0 1 2} {
      if {![dict exists $level0 $half $parity $buffer]} {
        utl::error FLW 911 "No level-0 SRAM for $half half, parity $parity, buffer $buffer"
      }
    }
  }
}
foreach set {0 1} {
  if {![dict exists $level1 $set] || ![dict exists $level2 $set]} {
    utl::error FLW 912 "Level-1 or level-2 SRAM of set $set is missing"
  }
}
if {$count != 16} {
  utl::error FLW 913 "Expected 16 macros, found $count"
}

# Column widths and the three canyons
set sample [dict get $level1 0]
set width [[$sample getMaster] getWidth]
set height [[$sample getMaster] getHeight]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set canyon [expr {([$core dx] - 6 * $width) / 3}]
set canyon [expr {$canyon - $canyon % $site_width}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set shortest [expr {round($::env(MIN_ROW_BESIDE_MACRO) * $dbu)}]
if {$canyon - 2 * $halo < $shortest} {
  utl::error FLW 914 "Canyons of [expr {double($canyon) / $dbu}] um leave rows under $::env(MIN_ROW_BESIDE_MACRO) um"
}
utl::info FLW 915 "Canyon width [expr {double($canyon) / $dbu}] um"

set west1 [$core xMin]
set west2 [expr {$west1 + $width + $canyon}]
set centre1 [expr {$west2 + $width}]
set centre2 [expr {$centre1 + $width + $canyon}]
set east1 [expr {$centre2 + $width}]
set east2 [expr {[$core xMax] - $width}]
set top [$core yMax]

# Macro rows are lowered to the nearest position at which the M4 pins sit on
# tracks, so that no macro rises over the core edge or into the one above.
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set ::track_origin [lindex $tracks 0]
set ::track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set ::pin_offset ""
foreach mterm [[[dict get $level1 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach shape [[lindex [$mterm getMPins] 0] getGeometry] {
    if {[[$shape getTechLayer] getName] eq "M4"} {
      set ::pin_offset [expr {([$shape yMin] + [$shape yMax]) / 2}]
      break
    }
  }
  break
}
if {$::pin_offset eq ""} {
  utl::error FLW 917 "No M4 signal pin found on the SRAM master"
}

proc place_sram {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$y - ($y + $::pin_offset - $::track_origin) % $::track_pitch}]
  place_macro -macro_name [$inst getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
}

# Stacked SRAMs stand apart by this gap, because their lowest pins lie 48 nm
# above the macro edge and a wire to them would pass too close to the macro
# below.
set gap [expr {round(1.0 * $dbu)}]

# Level 0: W1 and E1 hold row parity 0, W2 and E2 parity 1, buffer 0 at the top
foreach buffer {0 1 2} {
  set y [expr {$top - ($buffer + 1) * $height - $buffer * $gap}]
  place_sram [dict get $level0 west 0 $buffer] $west1 $y MY
  place_sram [dict get $level0 west 1 $buffer] $west2 $y R0
  place_sram [dict get $level0 east 0 $buffer] $east1 $y MY
  place_sram [dict get $level0 east 1 $buffer] $east2 $y R0
}

# Levels 1 and 2 in the centre, each level-2 flush with the outer edge of its level-1
set level2_width [[[dict get $level2 0] getMaster] getWidth]
set level2_height [[[dict get $level2 0] getMaster] getHeight]
set y [expr {$top - $height}]
place_sram [dict get $level1 0] $centre1 $y MY
place_sram [dict get $level1 1] $centre2 $y R0
set y [expr {$y - $level2_height - $gap}]
place_sram [dict get $level2 0] $centre1 $y MY
place_sram [dict get $level2 1] [expr {$centre2 + $width - $level2_width}] $y R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  utl::info FLW 916 [format "%-45s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
