# LEF abstract of the routed block

foreach name {ODB LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 974 "The environment variable $name is not set"
  }
}
if {![file isfile $::env(ODB)] || ![file readable $::env(ODB)]} {
  utl::error FLW 975 "Cannot read $::env(ODB)"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Outline, pins and supply straps as the router writes them
set raw $::env(LEF).raw
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw

# Signal layers
# Each routing layer in use below M8 stays blocked over the whole die. Implant layers and M9 are left out, since M9
# holds nothing but the supply pins.
set obstruction_start [string first "\n  OBS\n" $text]
set obstruction_end [string first "\n  END\nEND dhf" $text]
if {$obstruction_start < 0 || $obstruction_end < $obstruction_start} {
  utl::error FLW 977 "The abstract has no obstruction section to rewrite"
}
set blocked {}
foreach {- layer} [regexp -all -inline {LAYER (\S+) ;} [string range $text $obstruction_start $obstruction_end]] {
  set found [$tech findLayer $layer]
  if {$found eq "NULL" || [$found getType] ne "ROUTING" || $layer in {M8 M9}} continue
  lappend blocked $layer
}
if {[llength $blocked] == 0} {
  utl::error FLW 978 "The abstract blocks no signal layer"
}

# M8 as drawn
# M8 carries the SRAM straps and the landings of the rails' via stacks under each M9 strap. Only those shapes are
# blocked, so the top keeps the M8 tracks between the landings.
proc m8_box {x_offset y_offset box} {
  odb::newSetFromRect [expr {$x_offset + [$box xMin]}] [expr {$y_offset + [$box yMin]}] \
    [expr {$x_offset + [$box xMax]}] [expr {$y_offset + [$box yMax]}]
}
set m8_sets {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        if {[[$box getTechLayer] getName] eq "M8"} {
          lappend m8_sets [m8_box 0 0 $box]
        }
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [$box getViaXY] x y
      foreach shape [$via getBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "M8"} {
          lappend m8_sets [m8_box $x $y $shape]
        }
      }
    }
  }
}
set m8_rectangles {}
if {[llength $m8_sets] > 0} {
  set m8_rectangles [odb::getRectangles [odb::orSets $m8_sets]]
}

# Obstructions
set die [$block getDieArea]
proc microns {value} {
  format %.10g [expr {double($value) / $::dbu}]
}
set die_rectangle "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstructions "\n  OBS\n"
foreach layer $blocked {
  append obstructions "    LAYER $layer ;\n     RECT  $die_rectangle ;\n"
}
if {[llength $m8_rectangles] > 0} {
  append obstructions "    LAYER M8 ;\n"
  foreach rectangle $m8_rectangles {
    append obstructions "     RECT  [microns [$rectangle xMin]] [microns [$rectangle yMin]]\
      [microns [$rectangle xMax]] [microns [$rectangle yMax]] ;\n"
  }
}
set text "[string range $text 0 [expr {$obstruction_start - 1}]]$obstructions[string range $text [expr {$obstruction_end + 1}] end]"

set handle [open $::env(LEF) w]
puts -nonewline $handle $text
close $handle
puts "Abstract: [join $blocked {, }] blocked over the die, [llength $m8_rectangles] M8 obstructions"
