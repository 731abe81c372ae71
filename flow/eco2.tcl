# ECO 2 on release 1.1's routed database: port buffers at their pins and spare cell clusters

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco2_0_start.odb eco2_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc place_at {inst point} {
  set master [$inst getMaster]
  $inst setLocation [expr {[lindex $point 0] - [$master getWidth] / 2}] \
    [expr {[lindex $point 1] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc is_physical {master} {
  return [expr {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [$master getName]]
}

proc read_list {path} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names [lindex $line 0]
  }
  close $handle
  return $names
}

# Fill and decap give way
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
utl::info ECO 1 "[dict size $start] cells of release 1.1 without fill and decap"

# Routing layers and adjustments of release 1.1's stage, with the shift mode
# beside the functional one
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
set ::clock_tree_built 1
source $::env(SHIFT_MODE_TCL)
global_route -start_incremental
set touched {}

# Clock nets, whose cells never move
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ([dict exists $::clock_nets [$net getName]] || [regexp {^clknet_} [$net getName]])} {
      return 1
    }
  }
  return 0
}

# Port buffers
# Each listed port's first cell goes to the free sites nearest its pin. Only a
# plain combinational cell may move.
set ports [read_list $::env(ECO2_PORTS)]
set port_moves {}
set movers {}
foreach name $ports {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error ECO 2 "No port $name"
  }
  set net [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      utl::error ECO 3 "Port $name drives [llength $iterms] pins, not one buffer"
    }
    set first [lindex $iterms 0]
  } else {
    set first [driver_of $net]
    if {$first eq ""} {
      utl::error ECO 4 "Port $name has no driver"
    }
  }
  set inst [$first getInst]
  set master [$inst getMaster]
  if {[is_sequential $master] || [is_physical $master] || [$inst isDoNotTouch] || [on_clock_net $inst]} {
    utl::warn ECO 5 "Port $name: its first cell [$inst getName] ([$master getName]) may not move"
    continue
  }
  set box [$port getBBox]
  set pin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set core [$block getCoreArea]
  set target [list [expr {max([$core xMin], min([$core xMax], [lindex $pin 0]))}] \
    [expr {max([$core yMin], min([$core yMax], [lindex $pin 1]))}]]
  lappend port_moves [list $name [$inst getName] [centre $inst] $pin]
  lappend movers $inst
  place_at $inst $target
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] eq "SIGNAL"} {
      lappend touched [$other getName]
    }
  }
}
utl::info ECO 6 "[llength $movers] port cells go to their pins"

# Spare clusters
# Cluster places start on a square grid over the core. A place inside an SRAM,
# its halo and a margin, or in one of the densest routing bins, or near the
# overflow edge, moves to the nearest allowed point within half a pitch, and
# is dropped if there is none. Clusters are then added at any standard cell
# that lies beyond the reach of every cluster.
set pitch [expr {round($::env(ECO2_SPARE_PITCH_UM) * $dbu)}]
set reach [expr {round($::env(ECO2_SPARE_REACH_UM) * $dbu)}]
set keep_out [expr {round($::env(ECO2_SPARE_KEEP_OUT_UM) * $dbu)}]
set core [$block getCoreArea]
set edge_margin [expr {round(2.0 * $dbu)}]

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
      [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
  }
}

# Densest routing bins of release 1.1 and the bin of its overflow edge
set handle [open $::env(ECO2_DENSITY)]
set bins {}
while {[gets $handle line] >= 0} {
  if {[regexp {^[#x]} $line]} continue
  lappend bins [split $line "\t"]
}
close $handle
set usages [lsort -real [lmap entry $bins {lindex $entry 3}]]
set dense_limit [lindex $usages [expr {int([llength $usages] * $::env(ECO2_DENSE_QUANTILE))}]]
foreach entry $bins {
  lassign $entry x y size usage
  if {$usage >= $dense_limit} {
    lappend blocked [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round(($x + $size) * $dbu)}] [expr {round(($y + $size) * $dbu)}]]
  }
}
set handle [open $::env(ECO2_START_CONGESTION)]
set margin [expr {round(5.0 * $dbu)}]
while {[gets $handle line] >= 0} {
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend blocked [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
      [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    utl::info ECO 21 "Overflow edge of release 1.1 at $x1 $y1 kept clear by 5 um"
  }
}
close $handle
utl::info ECO 7 "Spare keep-outs: SRAMs with $::env(ECO2_SPARE_KEEP_OUT_UM) um, routing bins at usage $dense_limit and over, overflow edges"

proc allowed {point} {
  lassign $point x y
  set core [$::block getCoreArea]
  if {$x < [$core xMin] + $::edge_margin || $x > [$core xMax] - $::edge_margin ||
      $y < [$core yMin] + $::edge_margin || $y > [$core yMax] - $::edge_margin} {
    return 0
  }
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 0
    }
  }
  return 1
}

proc nearest_allowed {point limit} {
  if {[allowed $point]} {
    return $point
  }
  set step [expr {$::dbu}]
  for {set radius $step} {$radius <= $limit} {incr radius $step} {
    set best ""
    for {set dx -$radius} {$dx <= $radius} {incr dx $step} {
      set dy [expr {$radius - abs($dx)}]
      foreach sign {1 -1} {
        set candidate [list [expr {[lindex $point 0] + $dx}] [expr {[lindex $point 1] + $sign * $dy}]]
        if {[allowed $candidate]} {
          return $candidate
        }
      }
    }
  }
  return ""
}

set places {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set point [nearest_allowed [list $x $y] [expr {$pitch / 2}]]
    if {$point ne ""} {
      lappend places $point
    }
  }
}
utl::info ECO 8 "[llength $places] cluster places on the [um $pitch] um grid"

# Standard cells beyond the reach of every cluster get one of their own,
# allowing for the cluster's spread once its cells are legalized
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_physical $master] && ![$master isBlock]} {
    lappend cells [centre $inst]
  }
}
set spread [expr {round($::env(ECO2_SPARE_SPREAD_UM) * $dbu)}]
proc nearest_place {point} {
  set best ""
  foreach place $::places {
    set gap [distance $place $point]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}
set added_places 0
foreach point $cells {
  if {[nearest_place $point] <= $reach - $spread} continue
  set place [nearest_allowed $point [expr {$reach - $spread}]]
  if {$place eq ""} {
    utl::warn ECO 9 "No allowed cluster place within reach of the cell at [um [lindex $point 0]] [um [lindex $point 1]]"
    continue
  }
  lappend places $place
  incr added_places
}
utl::info ECO 10 "$added_places cluster places added for cells out of reach, [llength $places] clusters"

# Cluster content
set content {}
set handle [open $::env(ECO2_SPARE_PLAN)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(#|kind,|$)} $line]} continue
  lassign [split $line ,] kind master count
  if {[$db findMaster $master] eq "NULL"} {
    utl::error ECO 11 "No cell $master for spare kind $kind"
  }
  lappend content [list $kind $master $count]
}
close $handle

# Clock leaves of the core clock behind buffers and inverters alone
set ::plain_leaf {}
proc plain_clk_leaf {net} {
  if {[dict exists $::plain_leaf $net]} {
    return [dict get $::plain_leaf $net]
  }
  set current $net
  set inverted 0
  set plain 0
  while {1} {
    set driver [driver_of $current]
    if {$driver eq ""} {
      set plain [expr {!$inverted && [llength [$current getBTerms]] == 1 && [[lindex [$current getBTerms] 0] getName] eq "clk"}]
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|HB)} $cell]} {
      set current [[[$driver getInst] findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set current [[[$driver getInst] findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  dict set ::plain_leaf $net $plain
  return $plain
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [plain_clk_leaf $clock]} {
    lappend leaf_flops [list $inst [centre $inst]]
  }
}
utl::info ECO 12 "[llength $leaf_flops] flops of release 1.1 on ungated clk leaves"

set index_width [expr {[llength $places] > 99 ? 3 : 2}]
set spares {}
set spare_flops {}
set map [open $::env(REPORTS_DIR)/eco2_spare_map.rpt w]
puts $map [format "%-8s %10s %10s  %s" cluster "x (um)" "y (um)" "clk leaf of the spare flop"]
set cluster 0
foreach place $places {
  set prefix [format "spare_c%0${index_width}d" $cluster]
  set tie_master ""
  foreach entry $content {
    lassign $entry kind master count
    if {$kind eq "tielo"} {
      set tie_master $master
    }
  }
  if {$tie_master eq ""} {
    utl::error ECO 13 "The spare plan holds no tie cell"
  }
  set tie [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tielo]
  set low [odb::dbNet_create $block ${prefix}_lo]
  [$tie findITerm L] connect $low
  place_at $tie $place
  lappend spares $tie
  foreach entry $content {
    lassign $entry kind master count
    if {$kind eq "tielo"} continue
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}${number}]
      place_at $inst $place
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        if {[$mterm getName] eq "CLK"} continue
        $iterm connect $low
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        set best ""
        foreach entry $leaf_flops {
          set gap [distance [lindex $entry 1] $place]
          if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list [lindex $entry 0] $gap]
          }
        }
        set leaf [[[lindex $best 0] findITerm CLK] getNet]
        [$inst findITerm CLK] connect $leaf
        lappend touched [$leaf getName]
        lappend spare_flops [list [$inst getName] [[lindex $best 0] getName] [$leaf getName]]
        set leaf_name [$leaf getName]
      }
    }
  }
  puts $map [format "%-8s %10s %10s  %s" $prefix [um [lindex $place 0]] [um [lindex $place 1]] $leaf_name]
  incr cluster
}
close $map
utl::info ECO 14 "[llength $spares] spare and tie cells in $cluster clusters, [llength $spare_flops] spare flops on clk leaves"

# Legalization moves only the port cells and the spares; release 1.1's other
# cells stay locked
proc hold_release_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name] && [lsearch -exact $::mover_names $name] < 0} {
      if {$held} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [lindex [dict get $::start $name] 0]
      }
      $inst setDoNotTouch $held
    }
  }
}
set ::mover_names [lmap inst $movers {$inst getName}]
hold_release_cells 1
set_placement_padding -instances $spares -left 1 -right 1
detailed_placement
check_placement -verbose
set_placement_padding -instances $spares -left 0 -right 0
# Repair must leave the spares and their tie nets as they are: it would
# otherwise give every tied input a tie cell of its own.
foreach inst $spares {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
}

# Port cells against their pins, after legalization
set port_report [open $::env(REPORTS_DIR)/eco2_port_cells.rpt w]
puts $port_report [format "%-22s %-40s %12s %12s" port cell "before (um)" "after (um)"]
foreach move $port_moves {
  lassign $move name cell before pin
  set inst [$block findInst $cell]
  puts $port_report [format "%-22s %-40s %12s %12s" $name $cell [um [distance $before $pin]] [um [distance [centre $inst] $pin]]]
}
close $port_report

# Routing of the changed nets
global_connect
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info ECO 15 "Wires of $destroyed nets taken up"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/eco2_congestion.rpt
file copy -force $::env(REPORTS_DIR)/eco2_congestion.rpt $::env(REPORTS_DIR)/eco2_congestion_grt.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco2_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/eco2_1_route.odb

# Timing on extracted wires; repair only below release 1.1's margins, with
# its cells held
hold_release_cells 1
foreach inst $movers {
  $inst setDoNotTouch 1
}
source $::env(ECO2_REPAIR_TCL)
foreach inst $movers {
  $inst setDoNotTouch 0
}
hold_release_cells 0

# Router violations stop the stage
set markers 0
set report [open $::env(REPORTS_DIR)/eco2_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $report
utl::info ECO 16 "$markers router violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/eco2_2_route_failed.odb
  utl::error ECO 17 "Detailed routing left $markers violations, listed in eco2_route_drc.rpt"
}

# Clock skew of each spare flop to the flop of release 1.1 on its leaf
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error ECO 18 "No rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set skew_report [open $::env(REPORTS_DIR)/eco2_clock_skew.rpt w]
puts $skew_report [format "%-24s %9s %9s  %s" "spare flop" "SS (ps)" "FF (ps)" "flop of release 1.1 on the same leaf"]
set largest 0
foreach entry $spare_flops {
  lassign $entry name neighbour leaf
  set skews {}
  foreach scene {slow fast} {
    set skew [expr {[clock_arrival [get_pins $name/CLK] $scene] - [clock_arrival [get_pins $neighbour/CLK] $scene]}]
    lappend skews $skew
    set largest [expr {max($largest, abs($skew))}]
  }
  puts $skew_report [format "%-24s %9.2f %9.2f  %s" $name {*}$skews $neighbour]
}
close $skew_report
utl::info ECO 19 [format "Largest clock skew of a spare flop to its neighbour %.2f ps" $largest]

# Fill and decap again, and the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Cells of release 1.1 against the start
set moved {}
set resized 0
set removed 0
foreach name [dict keys $start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    continue
  }
  lassign [dict get $start $name] status location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
set added_spares 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![is_physical [$inst getMaster]]} {
    incr added
    if {[string match spare_* [$inst getName]]} {
      incr added_spares
    }
  }
}
set moves [open $::env(REPORTS_DIR)/eco2_moved.rpt w]
foreach name $moved {
  set reason [expr {[lsearch -exact $::mover_names $name] >= 0 ? "first cell of a port, to its pin" : "unexpected"}]
  puts $moves "$name  $reason"
}
close $moves
utl::info ECO 20 "Cells of release 1.1 moved [llength $moved], resized $resized, removed $removed; cells added $added, of which $added_spares spares and ties"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco2_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
