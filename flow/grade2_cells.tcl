# Vt twins and the cells that the 1.55 GHz grade of release 1.4 may swap

# Twin of a master in another Vt (SL, L or R), or "" where the kit has none or the don't-use list refuses it
proc grade2_twin {master vt} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE) {
    if {[string match $pattern [$twin getName]]} {
      return ""
    }
  }
  return [$twin getName]
}

proc grade2_vt {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

# Why a cell keeps its master, or "" if a swap may take it. Registers, latches, clock gates, the clock tree, taps,
# ties, fill, decap and every spare, used or not, keep theirs. The spares are held by the layout and named spare_*.
proc grade2_kept {odb_inst} {
  set name [$odb_inst getName]
  set master [$odb_inst getMaster]
  set master_name [$master getName]
  if {[string match spare_* $name] || [dict exists $::grade2_used_spares $name]} {
    return spare
  }
  if {[$odb_inst isDoNotTouch]} {
    return held
  }
  if {[$master isSequential] || [regexp {^(ICG|DHL|DLL|SDF|DFF|ASYNC)} $master_name]} {
    return register
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} $master_name]} {
    return physical
  }
  foreach iterm [$odb_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock
    }
  }
  return ""
}

set ::grade2_used_spares {}
if {[info exists ::env(USED_SPARES)] && $::env(USED_SPARES) ne ""} {
  set handle [open $::env(USED_SPARES)]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#" || [string match instance,* $line]} continue
    dict set ::grade2_used_spares [lindex [split $line ,] 0] 1
  }
  close $handle
  if {[dict size $::grade2_used_spares] == 0} {
    utl::error FLW 2001 "No used spare read from $::env(USED_SPARES)"
  }
}

# Rows of a swap list: instance, from, to, group. Lines that begin with # are comments.
proc grade2_read_swaps {path} {
  set rows {}
  set handle [open $path]
  set header ""
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    if {$header eq ""} {
      set header $line
      if {$header ne "instance,from,to,group"} {
        utl::error FLW 2002 "$path begins with '$header', not instance,from,to,group"
      }
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 4} {
      utl::error FLW 2003 "Row of $path with [llength $fields] fields: $line"
    }
    lappend rows $fields
  }
  close $handle
  return $rows
}

# Each row's cell must stand on its from master. Timing sessions take the twin through the timer, so that it sees
# the new cell at once; the stage swaps the master in the database alone.
proc grade2_apply_swaps {rows {through timer}} {
  set block [ord::get_db_block]
  foreach row $rows {
    lassign $row name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 2004 "No instance $name in the layout"
    }
    if {[[$inst getMaster] getName] ne $from} {
      utl::error FLW 2005 "$name is [[$inst getMaster] getName], not $from as the list says"
    }
    if {[[ord::get_db] findMaster $to] eq "NULL"} {
      utl::error FLW 2006 "No master $to in the libraries"
    }
    if {$through eq "timer"} {
      replace_cell [get_cells $name] $to
    } elseif {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
      utl::error FLW 2007 "The database refused to swap $name from $from to $to"
    }
  }
}

# A timing session of one mode and corner: libraries, the routed layout, its parasitics and the grade's constraints
proc grade2_load_timing {} {
  foreach name {ODB LIBERTY_FILES SPEF SDC PERIOD_PS TIMER_TCL THREADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      utl::error FLW 2010 "The environment variable $name is not set"
    }
  }
  foreach path [list $::env(ODB) $::env(SPEF) $::env(TIMER_TCL) {*}$::env(SDC) {*}$::env(LIBERTY_FILES)] {
    if {![file isfile $path] || ![file readable $path]} {
      utl::error FLW 2011 "Cannot read $path"
    }
  }
  set_thread_count $::env(THREADS)
  foreach library $::env(LIBERTY_FILES) {
    read_liberty $library
  }
  read_db $::env(ODB)
  read_spef $::env(SPEF)
  set ::dhf_clk_period $::env(PERIOD_PS)
  set ::clock_tree_built 1
  foreach sdc $::env(SDC) {
    read_sdc $sdc
  }
  set_propagated_clock [all_clocks]
  source $::env(TIMER_TCL)
  if {[llength [get_clocks -quiet clk]] == 1} {
    set period [get_property [get_clocks clk] period]
    if {abs($period - $::env(PERIOD_PS)) > 0.01} {
      utl::error FLW 2012 "The core clock reads $period ps, not $::env(PERIOD_PS)"
    }
  }
  set ::ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
}

proc grade2_ps {value} {
  if {$value eq "" || $value eq "INF" || abs($value) > 1e29} {
    return -
  }
  return [format %.2f [expr {$value * $::ps_per_unit}]]
}

# Steps of a path in order, each {kind name master ps}: a cell's delay to its output, or a wire's into a pin
proc grade2_path_steps {path_end} {
  set steps {}
  set previous ""
  foreach point [get_property $path_end points] {
    set arrival [get_property $point arrival]
    set pin [get_property $point pin]
    if {$previous ne ""} {
      set delay [expr {($arrival - $previous) * $::ps_per_unit}]
      if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        lappend steps [list cell [get_full_name $inst] [get_property $inst ref_name] $delay]
      } else {
        lappend steps [list wire [get_full_name $pin] "" $delay]
      }
    }
    set previous $arrival
  }
  return $steps
}

# Every instance's place, orientation, status, master and footprint, and every net's pins, wires, vias and special
# wires, as the database holds them
proc grade2_snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
    dict set insts [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
      [$master getName] [list [$master getWidth] [$master getHeight] $pins]]
  }
  set nets {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wires {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {[set via [$shape getTechVia]] ne "NULL" || [set via [$shape getVia]] ne "NULL"} {
          lappend wires [$via getName] [$shape xMin] [$shape yMin]
        } else {
          lappend wires [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
    set special {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        set via [$box getTechVia]
        lappend special [expr {$layer eq "NULL" ? "-" : [$layer getName]}] \
          [expr {$via eq "NULL" ? "-" : [$via getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [list [lsort $pins] $wires $special]
  }
  return [list $insts $nets]
}

# Differences between two snapshots other than the listed swaps between Vt twins of one footprint, at most a few
# of each kind in the messages. Returns the number of differences.
proc grade2_compare {start end rows} {
  set listed {}
  foreach row $rows {
    dict set listed [lindex $row 0] [lrange $row 1 2]
  }
  lassign $start start_insts start_nets
  lassign $end end_insts end_nets
  set count 0
  set shown {}
  set report {{kind text} {
    upvar count count shown shown
    incr count
    dict incr shown $kind
    if {[dict get $shown $kind] <= 5} {
      utl::warn FLW 2060 "$kind: $text"
    }
  }}

  # Instances
  foreach name [dict keys $start_insts] {
    if {![dict exists $end_insts $name]} {
      apply $report removed $name
      continue
    }
    lassign [dict get $start_insts $name] location orient status master footprint
    lassign [dict get $end_insts $name] end_location end_orient end_status end_master end_footprint
    if {$location ne $end_location || $orient ne $end_orient} {
      apply $report moved "$name from $location $orient to $end_location $end_orient"
    }
    if {$status ne $end_status} {
      apply $report status "$name from $status to $end_status"
    }
    if {$footprint ne $end_footprint} {
      apply $report footprint "$name from $master to $end_master"
    }
    if {$master ne $end_master} {
      set twins [expr {[regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> stem] \
        && [regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $end_master -> end_stem] && $stem eq $end_stem}]
      if {!$twins} {
        apply $report "master not a twin" "$name from $master to $end_master"
      } elseif {![dict exists $listed $name] || [dict get $listed $name] ne [list $master $end_master]} {
        apply $report "swap not listed" "$name from $master to $end_master"
      }
    } elseif {[dict exists $listed $name]} {
      apply $report "listed swap not made" $name
    }
  }
  foreach name [dict keys $end_insts] {
    if {![dict exists $start_insts $name]} {
      apply $report added "$name [lindex [dict get $end_insts $name] 3]"
    }
  }

  # Nets
  foreach name [dict keys $start_nets] {
    if {![dict exists $end_nets $name]} {
      apply $report "net removed" $name
      continue
    }
    lassign [dict get $start_nets $name] pins wires special
    lassign [dict get $end_nets $name] end_pins end_wires end_special
    if {$pins ne $end_pins} {
      apply $report "net pins" $name
    }
    if {$wires ne $end_wires} {
      apply $report "net wires" $name
    }
    if {$special ne $end_special} {
      apply $report "special wires" $name
    }
  }
  foreach name [dict keys $end_nets] {
    if {![dict exists $start_nets $name]} {
      apply $report "net added" $name
    }
  }
  dict for {kind number} $shown {
    utl::info FLW 2061 "$number differences of kind '$kind'"
  }
  return $count
}

# Rows that a swap may not take: a cell that keeps its master, or a target that is not the twin the kit and the
# don't-use list give
proc grade2_refused {rows} {
  set refused 0
  foreach row $rows {
    lassign $row name from to
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
      utl::warn FLW 2070 "$name: no such instance"
      incr refused
      continue
    }
    set kept [grade2_kept $inst]
    if {$kept ne ""} {
      utl::warn FLW 2071 "$name ($from) keeps its master: $kept"
      incr refused
    }
    set vt [grade2_vt $to]
    if {$vt eq "" || $vt eq [grade2_vt $from] || [grade2_twin $from $vt] ne $to} {
      utl::warn FLW 2072 "$name: $to is not a twin of $from that the layout may use"
      incr refused
    }
  }
  return $refused
}
