# ECO 3 on release 1.3's routed database: a metal-only fix on its spare cells

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco3_0_start.odb eco3_0_start.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    utl::error ECO 301 "$name is not INSTANCE/PIN"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error ECO 302 "No instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error ECO 303 "No pin $pin_name on $inst_name"
  }
  return $iterm
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

proc spare_cluster {name} {
  if {[regexp {^(spare_c\d+)_} $name -> cluster]} {
    return $cluster
  }
  return ""
}

# Every cell of release 1.3, fill and decap included, with its place and master
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
utl::info ECO 304 "[dict size $start] cells of release 1.3"

# Connections of the fix
# Every net named by reference is read before the first change, so that each
# row means the net that release 1.3 has on that pin.
set rows {}
set handle [open $::env(ECO3_FIX)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|pin,|$)} $line]} continue
  set fields [split $line ,]
  if {[llength $fields] < 3} {
    utl::error ECO 305 "Unreadable row of the fix: $line"
  }
  lassign $fields pin_name net_ref
  lappend rows [list $pin_name $net_ref [join [lrange $fields 2 end] ,]]
}
close $handle
if {[llength $rows] == 0} {
  utl::error ECO 306 "The fix lists no connection"
}

set resolved {}
foreach row $rows {
  lassign $row pin_name net_ref
  set iterm [find_pin $pin_name]
  if {[regexp {^@(.+)$} $net_ref -> ref]} {
    set net [[find_pin $ref] getNet]
    if {$net eq "NULL"} {
      utl::error ECO 307 "$ref carries no net"
    }
    lappend resolved [list $iterm existing [$net getName]]
  } elseif {[regexp {^new:(\w+)$} $net_ref -> name]} {
    lappend resolved [list $iterm new $name]
  } elseif {$net_ref eq "tie"} {
    lappend resolved [list $iterm tie ""]
  } else {
    utl::error ECO 308 "Unknown net $net_ref for $pin_name"
  }
}

# A spare input must still be on its cluster's tie, and a spare output free
foreach entry $resolved {
  lassign $entry iterm kind name
  set inst [$iterm getInst]
  set cluster [spare_cluster [$inst getName]]
  if {$cluster eq ""} continue
  set net [net_name $iterm]
  if {[$iterm isOutputSignal]} {
    if {$net ne "-"} {
      utl::error ECO 309 "Spare output [$inst getName]/[[$iterm getMTerm] getName] already drives $net"
    }
  } elseif {[[$iterm getMTerm] getName] ne "CLK" && $net ne "${cluster}_lo"} {
    utl::error ECO 310 "Spare input [$inst getName]/[[$iterm getMTerm] getName] is on $net, not its tie"
  }
}

# New nets, each driven by one spare output
set new_nets {}
foreach entry $resolved {
  lassign $entry iterm kind name
  if {$kind ne "new" || ![$iterm isOutputSignal]} continue
  if {[dict exists $new_nets $name] || [$block findNet $name] ne "NULL"} {
    utl::error ECO 311 "Net $name is driven twice or exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block $name]
}

# Cut and connect
set touched {}
set cuts {}
set made {}
set kept_on_tie {}
set used {}
foreach entry $resolved {
  lassign $entry iterm kind name
  set inst [$iterm getInst]
  set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
  set old [$iterm getNet]
  if {[spare_cluster [$inst getName]] ne ""} {
    dict set used [$inst getName] 1
  }
  if {$kind eq "tie"} {
    if {[spare_cluster [$inst getName]] eq "" || [net_name $iterm] ne "[spare_cluster [$inst getName]]_lo"} {
      utl::error ECO 312 "$pin_name is listed on its tie but is not a spare input on it"
    }
    lappend kept_on_tie [list $pin_name [net_name $iterm]]
    continue
  }
  # Release 1.3 holds its spares, their tie nets and a few other cells do
  # not touch, against the repair. The fix lifts that on the pins it rewires
  # and puts it back once they are connected.
  set held [list $inst [$inst isDoNotTouch]]
  $inst setDoNotTouch 0
  set held_nets {}
  foreach other [list $old [expr {$kind eq "existing" ? [$block findNet $name] : "NULL"}]] {
    if {$other ne "NULL" && [$other isDoNotTouch]} {
      lappend held_nets $other
      $other setDoNotTouch 0
    }
  }
  if {$kind eq "new"} {
    if {![dict exists $new_nets $name]} {
      utl::error ECO 313 "No spare output drives $name"
    }
    set net [dict get $new_nets $name]
  } else {
    set net [$block findNet $name]
  }
  if {$old ne "NULL"} {
    if {[$old getName] eq [$net getName]} {
      utl::error ECO 314 "$pin_name is already on [$net getName]"
    }
    lappend cuts [list $pin_name [$old getName]]
    $iterm disconnect
    if {![string match spare_c*_lo [$old getName]]} {
      lappend touched [$old getName]
    }
  }
  $iterm connect $net
  lappend made [list $pin_name [$net getName]]
  lappend touched [$net getName]
  $inst setDoNotTouch [lindex $held 1]
  foreach other $held_nets {
    $other setDoNotTouch 1
  }
}
utl::info ECO 315 "[llength $cuts] connections cut, [llength $made] made, [llength $kept_on_tie] spare inputs kept on their tie, [dict size $used] spares used"

# Spares used, by kind and cluster
set report [open $::env(REPORTS_DIR)/eco3_spares_used.rpt w]
puts $report [format "%-24s %-28s %-10s %10s %10s" spare cell cluster "x (um)" "y (um)"]
foreach name [lsort [dict keys $used]] {
  set inst [$block findInst $name]
  lassign [centre $inst] x y
  puts $report [format "%-24s %-28s %-10s %10s %10s" $name [[$inst getMaster] getName] [spare_cluster $name] [um $x] [um $y]]
}
close $report

set report [open $::env(REPORTS_DIR)/eco3_connections.rpt w]
puts $report "# cut: pin, net of release 1.3"
foreach cut $cuts {
  puts $report "cut  [join $cut {  }]"
}
puts $report "# made: pin, net of release 1.4"
foreach connection $made {
  puts $report "made [join $connection {  }]"
}
puts $report "# kept: spare input that stays on its tie"
foreach connection $kept_on_tie {
  puts $report "kept [join $connection {  }]"
}
close $report

# Routing of the changed nets only
# Fill, decap and every cell stay in place. The tie nets of the used spares
# lose pins and are rerouted with the rest.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
set ::clock_tree_built 1
source $::env(SHIFT_MODE_TCL)
global_route -start_incremental
set touched [lsort -unique $touched]
foreach inst [dict keys $used] {
  set cluster [spare_cluster $inst]
  if {[lsearch -exact $touched ${cluster}_lo] < 0} {
    lappend touched ${cluster}_lo
  }
}
set destroyed 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set handle [open $::env(REPORTS_DIR)/eco3_nets_taken_up.rpt w]
puts $handle [join $touched \n]
close $handle
utl::info ECO 316 "[llength $touched] nets to route, wires of $destroyed taken up"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/eco3_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt -droute_end_iter 64 -verbose 1

# Router violations stop the stage
set markers 0
set handle [open $::env(REPORTS_DIR)/eco3_route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $handle
utl::info ECO 317 "$markers router violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/eco3_1_route_failed.odb
  utl::error ECO 318 "Detailed routing left $markers violations, listed in eco3_route_drc.rpt"
}

# Every cell against the start: a metal-only fix moves, sizes, adds and
# removes none
set moved 0
set resized 0
set removed 0
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [dict get $start $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start] + $removed}]
utl::info ECO 319 "Cells moved $moved, resized $resized, added $added, removed $removed"
if {$moved + $resized + $added + $removed > 0} {
  utl::error ECO 320 "The fix changed the base layers"
}

# Scan chains of release 1.4: release 1.3's, with each used spare flop
# counted on the chain that it joined, found by following the chain from the
# flop to its scan_out port
proc chain_end {inst} {
  set steps 0
  while {$steps < 5000} {
    incr steps
    set out [$inst findITerm QN]
    if {$out eq "NULL"} {
      set out [$inst findITerm Q]
    }
    if {$out eq "NULL"} {
      set out [$inst findITerm Y]
    }
    set net [$out getNet]
    foreach port [$net getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$port getName] -> index]} {
        return $index
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        set cell [[[$iterm getInst] getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|DLL|DHL)} $cell]} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} {
      utl::error ECO 321 "The scan chain after [$inst getName] ends at net [$net getName]"
    }
    set inst $next
  }
  utl::error ECO 322 "No scan_out within 5000 steps"
}

set added_flops {}
foreach name [dict keys $used] {
  set inst [$block findInst $name]
  if {[regexp {^SDF} [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne "NULL"
      && ![string match spare_c*_lo [[[$inst findITerm SE] getNet] getName]]} {
    dict incr added_flops [chain_end $inst]
    utl::info ECO 323 "Spare flop $name joins scan chain [chain_end $inst]"
  }
}
set handle [open $::env(ECO3_START_CHAINS)]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  if {[regexp {^(\d+)(\s+)(\d+)(.*)$} $line -> chain gap flops rest] && [dict exists $added_flops $chain]} {
    set width [string length "$gap$flops"]
    set line [format "%-*s%*d%s" [string length $chain] $chain $width [expr {$flops + [dict get $added_flops $chain]}] $rest]
  }
  puts $report $line
}
close $report

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco3_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
