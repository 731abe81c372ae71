# ECO 4 on a routed release: the BG_TABLE fix by rewiring in metal alone

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco4_0_start.odb eco4_0_start.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

proc find_pin {name} {
  if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
    utl::error ECO 401 "$name is not INSTANCE/PIN"
  }
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error ECO 402 "No instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error ECO 403 "No pin $pin_name on $inst_name"
  }
  return $iterm
}

# Every cell of the start, fill and decap included, with its place and master
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
utl::info ECO 404 "[dict size $start] cells at the start"

# Connections of the fix
# Each net named by reference is read before the first change, so that a row
# means the net that the start has on that pin.
set rows {}
set handle [open $::env(ECO4_FIX)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|pin,|$)} $line]} continue
  set fields [split $line ,]
  if {[llength $fields] < 3} {
    utl::error ECO 405 "Unreadable row of the fix: $line"
  }
  lappend rows [lrange $fields 0 1]
}
close $handle
if {[llength $rows] == 0} {
  utl::error ECO 406 "The fix lists no connection"
}

set resolved {}
foreach row $rows {
  lassign $row pin_name net_ref
  set iterm [find_pin $pin_name]
  if {[$iterm getNet] eq "NULL"} {
    utl::error ECO 407 "$pin_name carries no net at the start"
  }
  if {[regexp {^@(.+)$} $net_ref -> ref]} {
    set net [[find_pin $ref] getNet]
    if {$net eq "NULL"} {
      utl::error ECO 408 "$ref carries no net"
    }
    lappend resolved [list $pin_name $iterm [$net getName]]
  } elseif {$net_ref eq "open"} {
    lappend resolved [list $pin_name $iterm ""]
  } else {
    utl::error ECO 409 "Unknown net $net_ref for $pin_name"
  }
}

# Cut and connect
set touched {}
set report [open $::env(REPORTS_DIR)/eco4_connections.rpt w]
puts $report "# pin, net at the start, net after the fix (- for an open pin)"
foreach entry $resolved {
  lassign $entry pin_name iterm name
  set old [$iterm getNet]
  if {[$old getName] eq $name} {
    utl::error ECO 410 "$pin_name is already on $name"
  }
  $iterm disconnect
  lappend touched [$old getName]
  if {$name ne ""} {
    $iterm connect [$block findNet $name]
    lappend touched $name
  }
  puts $report "$pin_name  [$old getName]  [expr {$name eq "" ? "-" : $name}]"
}
close $report

# A net left with no pin goes
set touched [lsort -unique $touched]
set routed {}
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    utl::info ECO 411 "Net $name has no pin left and is removed"
    odb::dbNet_destroy $net
  } else {
    lappend routed $name
  }
}

# Routing of the changed nets only
# Fill, decap and every cell stay in place.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
set ::clock_tree_built 1
source $::env(SHIFT_MODE_TCL)
global_route -start_incremental
set destroyed 0
foreach name $routed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set handle [open $::env(REPORTS_DIR)/eco4_nets_taken_up.rpt w]
puts $handle [join $routed \n]
close $handle
utl::info ECO 412 "[llength $routed] nets to route, wires of $destroyed taken up"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/eco4_congestion.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/eco4_route_drc.rpt -droute_end_iter 64 -verbose 1

# Router violations stop the stage
set markers 0
set handle [open $::env(REPORTS_DIR)/eco4_route_drc.rpt]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $handle
utl::info ECO 413 "$markers router violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/eco4_1_route_failed.odb
  utl::error ECO 414 "Detailed routing left $markers violations, listed in eco4_route_drc.rpt"
}

# Every cell against the start: the fix moves, sizes, adds and removes none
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
utl::info ECO 415 "Cells moved $moved, resized $resized, added $added, removed $removed"
if {$moved + $resized + $added + $removed > 0} {
  utl::error ECO 416 "The fix changed the base layers"
}

# No flop changes, so the scan chains are the start's
file copy -force $::env(ECO4_START_CHAINS) $::env(REPORTS_DIR)/scan_chains.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco4_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
