# Read-back of the LEF abstract in the router, beside the routed layout

foreach name {LEFS ABSTRACT DEF OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Error: the environment variable $name is not set"
    exit 1
  }
}
set out [open $::env(OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

foreach lef $::env(LEFS) {
  read_lef $lef
}
puts "VIEWS-CHECK begin read_abstract"
read_lef $::env(ABSTRACT)
puts "VIEWS-CHECK end read_abstract"
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster dhf]
if {$master eq "NULL"} {
  puts "Error: $::env(ABSTRACT) defines no macro dhf"
  exit 1
}

proc microns {value} {
  format %.4f [expr {double($value) / $::dbu}]
}
proc box_text {box} {
  join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $value}] \t
}

# Abstract: outline, pins and obstructions
emit lef_size [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      emit lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
        [box_text $box]
    }
  }
}
set lef_m8 {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M8"} {
    lappend lef_m8 [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    emit lef_obstruction $layer [box_text $box]
  }
}
emit lef_m8_obstructions [llength $lef_m8]

# Layout: outline, pins, supply straps on M9 and every M8 shape
set die [$block getDieArea]
emit def_die [box_text $die]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      emit def_pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
        [box_text $box]
    }
  }
}
set def_m8 {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9"} {
          emit def_strap [$net getName] [$net getSigType] [box_text $box]
        } elseif {$layer eq "M8"} {
          lappend def_m8 [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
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
          lappend def_m8 [odb::newSetFromRect [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
            [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}
emit def_m8_shapes [llength $def_m8]

# M8 of the layout that no obstruction covers
set uncovered 0
if {[llength $def_m8] > 0} {
  set layout_m8 [odb::orSets $def_m8]
  if {[llength $lef_m8] > 0} {
    set left [odb::subtractSet $layout_m8 [odb::orSets $lef_m8]]
  } else {
    set left $layout_m8
  }
  foreach rectangle [odb::getRectangles $left] {
    incr uncovered
    if {$uncovered <= 10} {
      emit m8_uncovered [box_text $rectangle]
    }
  }
}
emit m8_uncovered_count $uncovered

# Cells that the layout places
set masters {}
foreach inst [$block getInsts] {
  dict incr masters [[$inst getMaster] getName]
}
dict for {name count} $masters {
  emit def_master $name $count [[[ord::get_db] findMaster $name] getType]
}
close $out
puts "VIEWS-CHECK finished"
