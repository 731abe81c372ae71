# Floorplan, scan and layer checks of a placed or routed DEF

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok:   $message"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Buffers and delay cells, and inverters, which repair may put on a chain link
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]
}

# Repair also uses the clock-class inverters (CKINVDC) on data nets
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

# Scan successors of a net, each with the number of inversions on the way: SI
# pins, lockup latch inputs and scan outputs, through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT" && [string match "scan_out*" [$port getName]]} {
        lappend sinks [list $port $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([regexp {^SDF} $cell] && $pin eq "SI") || ([regexp {^DLL} $cell] && $pin eq "D")} {
        lappend sinks [list $iterm $inversions]
      } elseif {[is_buffer $inst]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[is_inverter $inst]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $sinks
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a flop, remembered per clock net
set clock_roots {}
proc clock_root {inst} {
  global clock_roots
  set leaf [[$inst findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    return "none"
  }
  if {[dict exists $clock_roots $leaf]} {
    return [dict get $clock_roots $leaf]
  }
  set net $leaf
  set root "none"
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] > 0} {
        set root [[lindex $ports 0] getName]
      }
      break
    }
    set source [$driver getInst]
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source] || [is_inverter $source]} {
      set net [[$source findITerm A] getNet]
    } else {
      set root "[$source getName]/[[$driver getMTerm] getName]"
      break
    }
  }
  dict set clock_roots $leaf $root
  return $root
}

proc feeds_register {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return 1
      }
      if {[is_buffer $inst] || [is_inverter $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc is_spare {inst} {
  return [string match "spare_*" [$inst getName]]
}

# Why a spare flop's CLK net is not an ungated leaf of clk, empty when it is one
proc clk_leaf_fault {net} {
  if {$net eq "NULL"} {
    return "is open"
  }
  set leaf [$net getName]
  set inverters 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap port [$net getBTerms] {$port getName}]
      if {$ports ne "clk"} {
        return "is on $leaf, which does not come from port clk"
      }
      if {$inverters % 2} {
        return "is on $leaf, behind an odd number of inverters ($inverters) from clk"
      }
      return ""
    }
    set source [$driver getInst]
    if {[regexp {^ICG} [[$source getMaster] getName]]} {
      return "is on $leaf, gated by [$source getName]"
    }
    if {[is_inverter $source]} {
      incr inverters
    } elseif {![is_buffer $source]} {
      return "is on $leaf, driven by [terminal_name $driver]"
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} {
      return "is on $leaf, behind [$source getName] whose input is open"
    }
  }
  return "is on $leaf, more than 100 cells from any port"
}

# Why a used spare flop's SE is not on the scan_en network, empty when it is.
# The network has buffers and inverter pairs between the port and the pins.
proc scan_en_fault {net} {
  if {$net eq "NULL"} {
    return "is open"
  }
  set first [$net getName]
  set inverters 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [lmap port [$net getBTerms] {$port getName}]
      if {$ports ne "scan_en"} {
        return "is on $first, which does not come from port scan_en"
      }
      if {$inverters % 2} {
        return "is on $first, behind an odd number of inverters ($inverters) from scan_en"
      }
      return ""
    }
    set source [$driver getInst]
    if {[is_inverter $source]} {
      incr inverters
    } elseif {![is_buffer $source]} {
      return "is on $first, driven by [terminal_name $driver]"
    }
    set net [[$source findITerm A] getNet]
    if {$net eq "NULL"} {
      return "is on $first, behind [$source getName] whose input is open"
    }
  }
  return "is on $first, more than 100 cells from any port"
}

# Why a spare flop's pin is not on a spare tie cell's net, empty when it is
proc tie_fault {flop pin} {
  set iterm [$flop findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "is open"
  }
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    return "is on [$net getName], which no cell drives"
  }
  set source [$driver getInst]
  if {![regexp {^TIE(LO|HI)} [[$source getMaster] getName]] || ![is_spare $source]} {
    return "is on [$net getName], driven by [terminal_name $driver]"
  }
  return ""
}

proc terminal_name {terminal} {
  if {[string match "*dbBTerm*" $terminal]} {
    return [$terminal getName]
  }
  return "[[$terminal getInst] getName]/[[$terminal getMTerm] getName]"
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  return $lines
}

if {[catch {

  # Inputs
  foreach name {LEFS DEF NETLIST CONFIG PIN_ORDER_FILE CHAIN_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set used_list ""
  if {[info exists ::env(USED_SPARES)]} {
    set used_list [string trim $::env(USED_SPARES)]
  }
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  read_def $::env(DEF)
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {$block eq "NULL"} {
    error "no design in $::env(DEF)"
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]

  # Flow settings
  set settings {}
  foreach line [read_lines $::env(CONFIG)] {
    if {[regexp {^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  foreach name {DIE_AREA CORE_AREA MAX_ROUTING_LAYER SCAN_CHAINS
                MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y MIN_ROW_BESIDE_MACRO} {
    if {![dict exists $settings $name]} {
      error "$name is not set in $::env(CONFIG)"
    }
  }

  # Frozen outline: the die and core of the layout are those of the settings
  foreach {name box} [list DIE_AREA $die CORE_AREA $core] {
    set given [dict get $settings $name]
    if {[llength $given] != 4 || [llength [lsearch -all -not -regexp $given {^[0-9]+(\.[0-9]+)?$}]] > 0} {
      error "$name is not four numbers: $given"
    }
    set drawn [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set off 0.0
    foreach a $given b $drawn {
      set off [expr {max($off, abs($a - $b))}]
    }
    if {$off <= 0.001} {
      pass "$name is the frozen [join $given { }]"
    } else {
      fail "$name of the layout is [join $drawn { }], the frozen outline is [join $given { }]"
    }
  }
  if {[dict get $settings MAX_ROUTING_LAYER] eq "M7"} {
    pass "MAX_ROUTING_LAYER is M7"
  } else {
    fail "MAX_ROUTING_LAYER is [dict get $settings MAX_ROUTING_LAYER], signals must stay on M1 to M7"
  }

  # Outline
  set ratio [expr {double([$die dx]) / [$die dy]}]
  if {abs($ratio - 1.4) < 0.007} {
    pass [format "die %.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $ratio]
  } else {
    fail [format "die %.3f x %.3f um is %.4f:1, not 1.4:1 with the long edge south" [um [$die dx]] [um [$die dy]] $ratio]
  }

  # Utilization: synthesized cells and macros at the start, placed cells now
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set netlist_area 0.0
  set netlist_cells 0
  foreach line [read_lines $::env(NETLIST)] {
    if {![regexp {^\s*([A-Za-z_][\w]*)\s+\S+\s*\($} $line -> cell]} continue
    set master [$db findMaster $cell]
    if {$master eq "NULL"} continue
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_cells
  }
  if {$netlist_cells == 0} {
    error "no cells read from $::env(NETLIST)"
  }
  set start [expr {100.0 * $netlist_area / $core_area}]
  if {abs($start - 56.0) <= 1.0} {
    pass [format "starting utilization %.1f%% (%d cells and macros of the netlist)" $start $netlist_cells]
  } else {
    fail [format "starting utilization %.1f%%, planned 56%%" $start]
  }
  set placed_area 0.0
  set unplaced 0
  set cells 0
  set slvt_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} {
      incr unplaced
    }
    if {[is_physical $master]} continue
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getType] eq "BLOCK"} continue
    incr cells
    if {[string match "*_SL" [$master getName]]} {
      incr slvt_cells
    }
  }
  set now [expr {100.0 * $placed_area / $core_area}]
  puts [format "info: utilization now %.1f%% of %.0f um2, taps and fill left out" $now $core_area]
  if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
  }

  # SLVT share of the standard cells, taps, fill and decaps left out
  if {$cells == 0} {
    error "no standard cells in $::env(DEF)"
  }
  set share [expr {100.0 * $slvt_cells / $cells}]
  if {$share <= 28.0} {
    pass [format "SLVT %.1f%% of %d cells, at most 28%%" $share $cells]
  } else {
    fail [format "SLVT %.1f%% of %d cells, over 28%%" $share $cells]
  }

  # Macros
  set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
  set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]
  set shortest [expr {round([dict get $settings MIN_ROW_BESIDE_MACRO] * $dbu)}]
  set macros {}
  set masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros $inst
      dict incr masters [[$inst getMaster] getName]
    }
  }
  if {[llength $macros] == 16 && [dict get $masters fakeram7_64x256] == 14 && [dict get $masters fakeram7_128x64] == 2} {
    pass "16 macros: 14 fakeram7_64x256, 2 fakeram7_128x64"
  } else {
    fail "macros found: $masters"
  }
  # A column's top may sit up to one M4 track below the edge, because the
  # floorplan lowers it to put the SRAM pins on tracks.
  set flush [expr {round(0.1 * $dbu)}]
  set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  if {$tracks ne "NULL" && [llength [$tracks getGridY]] > 1} {
    set flush [expr {[lindex [$tracks getGridY] 1] - [lindex [$tracks getGridY] 0]}]
  }
  set stack_gap [expr {round(1.5 * $dbu)}]
  foreach macro $macros {
    set name [$macro getName]
    set box [box_of [$macro getBBox]]
    set orient [$macro getOrient]
    if {$orient ni {R0 MY}} {
      fail "$name is $orient, only R0 and MY keep the M4 pins on a vertical edge"
    }
    if {[lindex $box 0] < [$core xMin] || [lindex $box 1] < [$core yMin]
        || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} {
      fail "$name reaches over the core edge"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps $box [box_of [$other getBBox]]]} {
        fail "$name overlaps [$other getName]"
      }
    }
    # A column's top macro is flush with the core's north edge, and each one
    # below hangs from the one above with a gap of at most 1.5 um.
    set top [lindex $box 3]
    set above ""
    foreach other $macros {
      set other_box [box_of [$other getBBox]]
      if {$other eq $macro || [lindex $other_box 1] < $top} continue
      if {[lindex $other_box 0] >= [lindex $box 2] || [lindex $box 0] >= [lindex $other_box 2]} continue
      if {$above eq "" || [lindex $other_box 1] < [lindex $above 1]} {
        set above $other_box
      }
    }
    if {$above eq ""} {
      if {[$core yMax] - $top > $flush} {
        fail [format "%s tops a column %.3f um below the north edge of the core" $name [um [expr {[$core yMax] - $top}]]]
      }
    } elseif {[lindex $above 1] - $top > $stack_gap} {
      fail [format "%s hangs %.3f um below the macro above, more than 1.5 um" $name [um [expr {[lindex $above 1] - $top}]]]
    }
    # the pin edge faces a canyon at least as wide as the shortest row and its halos
    set reach [expr {$shortest + 2 * $halo_x}]
    if {$orient eq "R0"} {
      set canyon [list [expr {[lindex $box 0] - $reach}] [lindex $box 1] [lindex $box 0] [lindex $box 3]]
    } else {
      set canyon [list [lindex $box 2] [lindex $box 1] [expr {[lindex $box 2] + $reach}] [lindex $box 3]]
    }
    if {[lindex $canyon 0] < [$core xMin] || [lindex $canyon 2] > [$core xMax]} {
      fail "$name faces the core edge with its pins"
    }
    foreach other $macros {
      if {$other ne $macro && [overlaps $canyon [box_of [$other getBBox]]]} {
        fail "$name faces [$other getName] with its pins"
      }
    }
  }
  pass "macro orientation, overlap, columns and pin edges checked"

  # Keep-outs: no cell in a halo, no short row beside a macro without a blockage
  set halos {}
  foreach macro $macros {
    set box [$macro getBBox]
    lappend halos [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [box_of [$inst getBBox]]
    foreach halo $halos {
      if {[overlaps $box $halo]} {
        if {$intruders < 5} {
          fail "[$inst getName] lies in a macro halo"
        }
        incr intruders
        break
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell in a macro halo"
  } else {
    fail "$intruders cells in macro halos"
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [box_of [$blockage getBBox]]
  }
  set open_rows 0
  foreach row [$block getRows] {
    set box [box_of [$row getBBox]]
    if {[lindex $box 2] - [lindex $box 0] >= $shortest} continue
    set grown [list [expr {[lindex $box 0] - $halo_x - $dbu}] [expr {[lindex $box 1] - $halo_y - $dbu}] \
                    [expr {[lindex $box 2] + $halo_x + $dbu}] [expr {[lindex $box 3] + $halo_y + $dbu}]]
    set beside 0
    foreach macro $macros {
      if {[overlaps $grown [box_of [$macro getBBox]]]} {
        set beside 1
      }
    }
    if {!$beside} continue
    set covered 0
    foreach blockage $blockages {
      if {[lindex $blockage 0] <= [lindex $box 0] && [lindex $blockage 2] >= [lindex $box 2]
          && [lindex $blockage 1] <= [lindex $box 1] && [lindex $blockage 3] >= [lindex $box 3]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail [format "row %s (%.2f um) beside a macro has no blockage" [$row getName] [um [expr {[lindex $box 2] - [lindex $box 0]}]]]
      incr open_rows
    }
  }
  if {$open_rows == 0} {
    pass "every row under [dict get $settings MIN_ROW_BESIDE_MACRO] um beside a macro is blocked"
  }

  # Pins
  set order {south {} west {}}
  set lines [read_lines $::env(PIN_ORDER_FILE)]
  if {![string match "# Generated by *" [lindex $lines 0]]} {
    fail "$::env(PIN_ORDER_FILE) does not say that it is generated"
  }
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^(south|west)\s+(\S+)$} $line -> edge name]} {
      error "unreadable line in $::env(PIN_ORDER_FILE): $line"
    }
    dict lappend order $edge $name
  }
  set placed {south {} west {} north {} east {}}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    set pins [$port getBPins]
    if {[llength $pins] == 0} {
      fail "port [$port getName] has no pin"
      continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
      fail "port [$port getName] is on [[$box getTechLayer] getName], above M7"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMin] <= [$die yMin]} {
      dict lappend placed south [list $x [$port getName]]
    } elseif {[$box xMin] <= [$die xMin]} {
      dict lappend placed west [list $y [$port getName]]
      if {[$box yMax] > [$die yMin] + [$die dy] / 3} {
        fail "west pin [$port getName] lies above the southern third"
      }
    } elseif {[$box yMax] >= [$die yMax]} {
      dict lappend placed north [list $x [$port getName]]
    } else {
      dict lappend placed east [list $y [$port getName]]
    }
  }
  foreach edge {north east} {
    if {[llength [dict get $placed $edge]] > 0} {
      fail "[llength [dict get $placed $edge]] pins on the $edge edge, such as [lindex [dict get $placed $edge] 0 1]"
    }
  }
  foreach edge {south west} {
    set found [lmap entry [lsort -integer -index 0 [dict get $placed $edge]] {lindex $entry 1}]
    set wanted [dict get $order $edge]
    if {$found eq $wanted} {
      pass "[llength $found] $edge pins in the order of the pin order file"
    } else {
      for {set index 0} {$index < max([llength $found], [llength $wanted])} {incr index} {
        if {[lindex $found $index] ne [lindex $wanted $index]} break
      }
      fail "$edge pin [expr {$index + 1}] is '[lindex $found $index]', the pin order file has '[lindex $wanted $index]' ([llength $found] pins placed, [llength $wanted] listed)"
    }
  }

  # Used spares of a metal-only fix
  # Only a used scan flop changes the rules here, since it joins a chain. A
  # kind is the master's function in lower case (sdfh for SDFHx1), and the
  # spare check holds the rest of the list to the plan.
  set used_flops {}
  if {$used_list ne ""} {
    set entries 0
    set wrong 0
    set header 0
    foreach line [read_lines $used_list] {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {!$header} {
        if {$line ne "instance,kind,use"} {
          error "$used_list does not begin with the columns instance,kind,use"
        }
        set header 1
        continue
      }
      if {![regexp {^([^,\s]+),([^,\s]+),([^,\s]+)$} $line -> name kind use]} {
        error "unreadable line in $used_list: $line"
      }
      incr entries
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        fail "$name of the used list is not in $::env(DEF)"
        incr wrong
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^spare_c[0-9]+_[a-z]} $name]} {
        fail "$name of the used list is not a spare cell ($master)"
        incr wrong
      } elseif {![string match -nocase "${kind}x*" $master]} {
        fail "$name is listed as $kind, but it is $master"
        incr wrong
      } elseif {($use eq "scan_flop") != [regexp {^SDF} $master]} {
        fail "$name ($master) is listed for use $use, which does not fit it"
        incr wrong
      } elseif {$use eq "scan_flop"} {
        dict set used_flops $inst 1
      }
    }
    if {$entries == 0} {
      error "$used_list lists no spare"
    }
    if {$wrong == 0} {
      pass "$entries used spares listed, all in the layout, [dict size $used_flops] of them scan flops"
    }
  }

  # Scan chains
  # Unused spare flops (named spare_*) belong to no chain and are checked on
  # their own below. A used one is a chain flop.
  set chain_count [dict get $settings SCAN_CHAINS]
  set scan_flops 0
  set chain_flops {}
  set spare_flops {}
  set latches 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^SDF} $cell] && [is_spare $inst] && ![dict exists $used_flops $inst]} {
      lappend spare_flops $inst
    } elseif {[regexp {^SDF} $cell]} {
      lappend chain_flops $inst
      incr scan_flops
    } elseif {[regexp {^(DLL|DHL)} $cell]} {
      incr latches
    }
  }
  set lengths {}
  set joined_total 0
  set on_chain {}
  set lockups 0
  set passages 0
  set layout_chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      fail "scan_in\[$chain\] is missing or unconnected"
      continue
    }
    set sinks [scan_sinks [$port getNet]]
    set length 0
    set joined {}
    set inversions 0
    set previous ""
    set latch ""
    set ended 0
    set first ""
    set chain_lockups 0
    while {1} {
      if {[llength $sinks] != 1} {
        set names [lmap entry [lrange $sinks 0 3] {terminal_name [lindex $entry 0]}]
        set at [expr {$previous eq "" ? "scan_in" : [$previous getName]}]
        fail "chain $chain forks or breaks after $length flops at $at ([llength $sinks] successors: $names)"
        break
      }
      lassign [lindex $sinks 0] sink link_inversions
      incr inversions $link_inversions
      if {[string match "*dbBTerm*" $sink]} {
        if {[$sink getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain ends on [$sink getName]"
        } elseif {$latch ne ""} {
          fail "chain $chain ends on lockup latch [$latch getName]"
        }
        set ended 1
        break
      }
      set inst [$sink getInst]

      # Lockup latch: only on a passage between clocks, open while the launching clock is low
      if {[regexp {^DLL} [[$inst getMaster] getName]]} {
        if {$latch ne "" || $previous eq ""} {
          fail "chain $chain has lockup latch [$inst getName] after [expr {$latch ne "" ? "another latch" : "scan_in"}]"
        } elseif {[clock_root $inst] ne [clock_root $previous]} {
          fail "lockup latch [$inst getName] of chain $chain is clocked by [clock_root $inst], its launching flop by [clock_root $previous]"
        }
        if {$previous ne "" && [feeds_register $previous]} {
          fail "chain $chain leaves [clock_root $previous] at [$previous getName], which drives another register like a synchronizer's first stage"
        }
        set latch $inst
        incr lockups
        incr chain_lockups
        set sinks [scan_sinks [[$inst findITerm Q] getNet]]
        continue
      }
      if {$previous ne ""} {
        set from [clock_root $previous]
        set to [clock_root $inst]
        if {$from ne $to} {
          incr passages
          if {$latch eq ""} {
            fail "chain $chain passes from $from to $to at [$inst getName] without a lockup latch"
          }
        } elseif {$latch ne ""} {
          fail "chain $chain has lockup latch [$latch getName] between two $from flops"
        }
      }
      set latch ""
      if {[dict exists $on_chain $inst]} {
        fail "chain $chain reaches [$inst getName] a second time"
        break
      }
      dict set on_chain $inst $chain
      if {[dict exists $used_flops $inst]} {
        lappend joined [$inst getName]
      }
      incr length
      incr inversions
      if {$first eq ""} {
        set first [$inst getName]
      }
      set previous $inst
      set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    }
    if {!$ended} continue
    if {$previous ne "" && [feeds_register $previous]} {
      fail "chain $chain ends on [$previous getName], which drives another register like a synchronizer's first stage"
    }

    # Every flop inverts, so an odd count of inverters on the links means repair changed the chain.
    if {($inversions - $length) % 2 != 0} {
      fail "chain $chain has an odd number of inverters on its links"
    }
    # A used spare flop lengthens its chain by one, so the chains are
    # balanced on their lengths without the used flops.
    set own [expr {$length - [llength $joined]}]
    set added [expr {[llength $joined] ? " ($own and [join $joined {, }])" : ""}]
    puts [format "info: chain %2d: %d flops%s, %s" $chain $length $added [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    lappend lengths $own
    incr joined_total [llength $joined]
    set last [expr {$previous eq "" ? "" : [$previous getName]}]
    dict set layout_chains $chain [list $length $chain_lockups $first $last]
  }
  if {[llength $lengths] == 16 && $chain_count == 16} {
    pass "16 scan chains, $lockups lockup latches on $passages passages between clocks"
  } else {
    fail "[llength $lengths] whole scan chains, the plan has 16"
  }
  # Chain lengths, used spare flops included, against the balanced split
  # of all chain flops and against the stage's chain report. A used spare
  # flop may only fill a chain that was one short.
  if {[llength $lengths] > 0} {
    set total [llength $chain_flops]
    set shortest_allowed [expr {$total / $chain_count}]
    set longest_allowed [expr {($total + $chain_count - 1) / $chain_count}]
    set outside {}
    dict for {chain entry} $layout_chains {
      set length [lindex $entry 0]
      if {$length < $shortest_allowed || $length > $longest_allowed} {
        lappend outside "chain $chain has $length"
      }
    }
    set without [expr {$joined_total ? ", $joined_total used spare [expr {$joined_total == 1 ? "flop" : "flops"}] included" : ""}]
    if {[llength $outside] == 0} {
      pass "chains of $shortest_allowed to $longest_allowed flops, $total chain flops in all$without"
    } else {
      fail "chains must hold $shortest_allowed to $longest_allowed flops ($total chain flops in all$without): [join $outside {, }]"
    }
  }

  # The chain report that the scan flush and the test program read
  set report_chains {}
  set report_header 0
  foreach line [read_lines $::env(CHAIN_REPORT)] {
    if {[string trim $line] eq ""} continue
    if {!$report_header} {
      if {![regexp {^chain\s+flops\s+lockups\s+first / last flop$} [string trim $line]]} {
        error "$::env(CHAIN_REPORT) does not begin with the columns chain, flops, lockups, first / last flop"
      }
      set report_header 1
      continue
    }
    if {![regexp {^(\d+)\s+(\d+)\s+(\d+)\s+(\S+) / (\S+)$} [string trim $line] -> chain length chain_lockups first last]} {
      error "unreadable line in $::env(CHAIN_REPORT): $line"
    }
    if {[dict exists $report_chains $chain]} {
      error "chain $chain appears twice in $::env(CHAIN_REPORT)"
    }
    dict set report_chains $chain [list $length $chain_lockups $first $last]
  }
  set disagree 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $report_chains $chain]} {
      fail "chain $chain is missing from $::env(CHAIN_REPORT)"
      incr disagree
      continue
    }
    if {![dict exists $layout_chains $chain]} {
      incr disagree
      continue
    }
    lassign [dict get $report_chains $chain] length chain_lockups first last
    lassign [dict get $layout_chains $chain] layout_length layout_lockups layout_first layout_last
    if {$length != $layout_length || $chain_lockups != $layout_lockups} {
      fail "chain $chain: the report has $length flops and $chain_lockups lockups, the layout $layout_length and $layout_lockups"
      incr disagree
    } elseif {$first ne $layout_first || $last ne $layout_last} {
      fail "chain $chain: the report runs from $first to $last, the layout from $layout_first to $layout_last"
      incr disagree
    }
  }
  if {[dict size $report_chains] != $chain_count} {
    fail "$::env(CHAIN_REPORT) lists [dict size $report_chains] chains, the plan has $chain_count"
    incr disagree
  }
  if {$disagree == 0} {
    pass "the chain report agrees with the layout on every chain's flops, lockups and ends"
  }
  set off_chain [lmap inst $chain_flops {expr {[dict exists $on_chain $inst] ? [continue] : [$inst getName]}}]
  if {[llength $off_chain] > 0} {
    fail "[llength $off_chain] of $scan_flops scan flops are on no chain, such as [lrange $off_chain 0 4]"
  }
  if {$latches != $lockups} {
    fail "$latches latches in the design, $lockups of them lockup latches on a chain"
  }

  # Spare flops: on no chain, D, SI and SE tied, CLK on an ungated leaf of clk
  set bad_spares 0
  foreach flop $spare_flops {
    set faults {}
    if {[dict exists $on_chain $flop]} {
      lappend faults "is on chain [dict get $on_chain $flop]"
    }
    foreach pin {D SI SE} {
      set fault [tie_fault $flop $pin]
      if {$fault ne ""} {
        lappend faults "$pin $fault"
      }
    }
    set fault [clk_leaf_fault [[$flop findITerm CLK] getNet]]
    if {$fault ne ""} {
      lappend faults "CLK $fault"
    }
    if {[llength $faults] > 0} {
      fail "spare flop [$flop getName]: [join $faults {; }]"
      incr bad_spares
    }
  }
  if {[llength $spare_flops] > 0 && $bad_spares == 0} {
    pass "[llength $spare_flops] [expr {$used_list eq "" ? "" : "unused "}]spare flops on no chain, D, SI and SE on spare ties, CLK on ungated clk leaves"
  }

  # Used spare flops: on a chain, D from the fix, SE on scan_en, CLK as before
  set bad_used 0
  foreach flop [dict keys $used_flops] {
    set faults {}
    if {![dict exists $on_chain $flop]} {
      lappend faults "is on no chain"
    }
    set net [[$flop findITerm D] getNet]
    if {$net eq "NULL"} {
      lappend faults "D is open"
    } elseif {[driver_of $net] eq ""} {
      lappend faults "D is on [$net getName], which no cell drives"
    } elseif {[tie_fault $flop D] eq ""} {
      lappend faults "D is still on tie net [$net getName]"
    }
    set fault [scan_en_fault [[$flop findITerm SE] getNet]]
    if {$fault ne ""} {
      lappend faults "SE $fault"
    }
    set fault [clk_leaf_fault [[$flop findITerm CLK] getNet]]
    if {$fault ne ""} {
      lappend faults "CLK $fault"
    }
    if {[llength $faults] > 0} {
      fail "used spare flop [$flop getName]: [join $faults {; }]"
      incr bad_used
    }
  }
  if {[dict size $used_flops] > 0 && $bad_used == 0} {
    pass "used spare flops on chains, D from the fix, SE on scan_en, CLK on ungated clk leaves: [lmap flop [dict keys $used_flops] {$flop getName}]"
  }

  # Layers: signals up to M7, supply straps on M8 and M9 with rails and SRAM straps below
  set strap_layers {}
  set signal_layers {}
  set routed_nets 0
  set unrouted {}
  set high_nets 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend unrouted [$net getName]
        }
        continue
      }
      incr routed_nets
      set high ""
      $decoder begin $wire
      for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} continue
        dict incr signal_layers [$layer getName]
        if {[$layer getRoutingLevel] > 7} {
          set high [$layer getName]
        }
      }
      if {$high ne ""} {
        if {$high_nets < 5} {
          fail "signal net [$net getName] is routed on $high"
        }
        incr high_nets
      }
      continue
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          if {[[$box getTechLayer] getName] ne "M9"} {
            fail "supply pin of [$net getName] on [[$box getTechLayer] getName], not M9"
          }
        }
      }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        set shape [$box getWireShapeType]
        if {$shape eq "FOLLOWPIN"} {
          if {$layer ni {M1 M2}} {
            fail "[$net getName] rail on $layer"
          }
          continue
        }
        if {$shape ne "STRIPE"} continue
        dict incr strap_layers "[$net getName]/$layer"
        if {$layer eq "M5"} {
          set inside 0
          foreach halo $halos {
            if {[overlaps [box_of $box] $halo]} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            fail "[$net getName] strap on M5 away from the SRAMs"
          }
        } elseif {$layer ni {M8 M9}} {
          fail "[$net getName] strap on $layer"
        }
      }
    }
  }
  foreach name {VDD/M9 VSS/M9 VDD/M8 VSS/M8 VDD/M5 VSS/M5} {
    if {![dict exists $strap_layers $name]} {
      fail "no $name straps"
    }
  }
  pass "supply straps: [dict keys $strap_layers]"
  if {$high_nets > 0} {
    fail "$high_nets signal nets routed above M7"
  } elseif {$routed_nets > 0} {
    pass "$routed_nets routed signal nets on [lsort [dict keys $signal_layers]]"
  }
  if {$routed_nets > 0 && [llength $unrouted] > 0} {
    fail "[llength $unrouted] signal nets with two or more pins are not routed, such as [lrange $unrouted 0 4]"
  } elseif {$routed_nets > 0} {
    pass "every signal net with two or more pins is routed"
  } else {
    puts "info: no signal net is routed yet"
  }

} message]} {
  puts "FAIL: check stopped: $message"
  exit 1
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
