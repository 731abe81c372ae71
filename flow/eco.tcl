# ECO 1 on the routed release: netlist patch, places, clock, scan, routing and repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_start.odb eco_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_placed {inst} {
  return [expr {[$inst getPlacementStatus] ni {NONE UNPLACED}}]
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

proc new_cell {name master} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error ECO 10 "No cell $master"
  }
  lappend ::eco_new_cells $name
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

# Fill and decap give way
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName]]
}
utl::info ECO 11 "[dict size $start] cells of the release without fill and decap"

# Routing layers and adjustments of the layout's global route (flow/global_route.tcl
# without its placement padding, which the release's cells do not keep), with the
# shift mode beside the functional one for the repair
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M6 0.10
set ::clock_tree_built 1
source $::env(SHIFT_MODE_TCL)
global_route -start_incremental

# Netlist patch
source $::env(ECO_PATCH_TCL)
set touched $eco_released_nets

# Start places at the middle of what each new cell connects to. A net with
# many pins counts at its driver, so a tap sits near the net it taps.
proc net_point {net self} {
  set driver [driver_of $net]
  set points {}
  if {[llength [$net getITerms]] > 16 && $driver ne "" && [is_placed [$driver getInst]]} {
    return [list [centre [$driver getInst]]]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $self && [is_placed $inst]} {
      lappend points [centre $inst]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] == 0} {
    return {}
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]]
}

set new_insts [lmap name $eco_new_cells {$block findInst $name}]
for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      lappend points {*}[net_point $net $inst]
    }
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    place_at $inst [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
  }
}
foreach inst $new_insts {
  if {![is_placed $inst]} {
    utl::error ECO 12 "New cell [$inst getName] connects to nothing placed"
  }
}

# Clock leaves of the core clock behind buffers and inverters alone, not behind a clock gate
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

set new_flop_set {}
foreach name $eco_new_flops {
  dict set new_flop_set $name 1
}
set old_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]} [[$inst getMaster] getName]] || [dict exists $new_flop_set [$inst getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [plain_clk_leaf $clock]} {
    lappend old_flops [list $inst [centre $inst]]
  }
}
utl::info ECO 13 "[llength $old_flops] flops of the release on plain clk leaves"

# New flops take the clk leaf and the scan enable of the nearest such flop.
# Each scan enable net that they tap gets one buffer.
set se_taps {}
set leaf_pairs {}
set leaf_report [open $::env(REPORTS_DIR)/eco_clock_leaves.rpt w]
puts $leaf_report [format "%-50s %-28s %s" "new flop" "clk leaf net" "nearest flop of the release"]
foreach name $eco_new_flops {
  set flop [$block findInst $name]
  set here [centre $flop]
  set best ""
  set best_gap ""
  foreach entry $old_flops {
    set gap [distance [lindex $entry 1] $here]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best [lindex $entry 0]
      set best_gap $gap
    }
  }
  set leaf [[$best findITerm CLK] getNet]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $leaf
  set enable [[$best findITerm SE] getNet]
  if {![dict exists $se_taps [$enable getName]]} {
    set buffer [new_cell eco1_se_tap_[dict size $se_taps] BUFx2_ASAP7_75t_L]
    set tapped [odb::dbNet_create $block [$buffer getName]_net]
    [$buffer findITerm A] connect $enable
    [$buffer findITerm Y] connect $tapped
    place_at $buffer $here
    dict set se_taps [$enable getName] $tapped
  }
  [$flop findITerm SE] connect [dict get $se_taps [$enable getName]]
  puts $leaf_report [format "%-50s %-28s %s" $name [$leaf getName] [$best getName]]
  lappend leaf_pairs [list $name [$best getName]]
}
close $leaf_report

# Scan chains, traced from their inputs through scan flops and lockup latches
# A scan path may pass through hold buffers and inverter pairs of the repair,
# which the search follows.
proc next_in_chain {net} {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF[HL]} $cell] && $pin eq "SI" && !$inverted} {
        return [list $inst [[$inst findITerm QN] getNet]]
      }
      if {[regexp {^DLL} $cell] && $pin eq "D" && !$inverted} {
        return [list $inst [[$inst findITerm Q] getNet]]
      }
      if {[regexp {^(BUF|HB)} $cell]} {
        lappend pending [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $cell]} {
        lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      }
    }
  }
  return ""
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set step [next_in_chain $net]
    if {$step eq ""} break
    lappend members [lindex $step 0]
    set net [lindex $step 1]
  }
  return $members
}

proc chain_counts {members} {
  set flops 0
  set latches 0
  foreach inst $members {
    if {[regexp {^DLL} [[$inst getMaster] getName]]} {
      incr latches
    } else {
      incr flops
    }
  }
  return [list $flops $latches]
}

set chain_count $::env(SCAN_CHAINS)
set chains {}
set traced {}
set total [llength $eco_new_flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [trace_chain $chain]
  lappend chains $members
  incr total [lindex [chain_counts $members] 0]
  lappend traced [llength $members]
}
utl::info ECO 21 "Chains of the release traced with [join $traced {, }] flops and latches"

# Each chain ends within one flop of the others: the longest chains of the
# release take the extra flops where the count does not divide.
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend order [list $chain [lindex [chain_counts [lindex $chains $chain]] 0]]
}
set order [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]]
set quota {}
set index 0
foreach entry $order {
  lassign $entry chain flops
  set length [expr {$base + ($index < $extra ? 1 : 0)}]
  if {$length < $flops} {
    utl::error ECO 14 "Chain $chain already holds $flops flops, more than its share of $length"
  }
  dict set quota $chain [expr {$length - $flops}]
  incr index
}

# New flops in a path of nearest neighbours, cut into groups by quota
set pending [lmap name $eco_new_flops {$block findInst $name}]
set path {}
set here {0 0}
while {[llength $pending] > 0} {
  set best 0
  set best_gap ""
  set index 0
  foreach inst $pending {
    set gap [distance [centre $inst] $here]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  set inst [lindex $pending $best]
  lappend path $inst
  set here [centre $inst]
  set pending [lreplace $pending $best $best]
}

# Each group goes between two neighbouring scan flops of the core clock's
# domain in the chain whose link lies nearest to it.
proc core_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [expr {!$inverted && [llength [$net getBTerms]] == 1 && [[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driving [$driver getInst]
    set cell [[$driving getMaster] getName]
    if {[regexp {^ICG} $cell]} {
      set net [[$driving findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $cell]} {
      set net [[$driving findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $cell]} {
      set net [[$driving findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return 0
    }
  }
  return 0
}

set sizes [lsort -integer -decreasing [dict values $quota]]
set free_chains [dict keys $quota]
set start_index 0
set groups {}
foreach size $sizes {
  lappend groups [lrange $path $start_index [expr {$start_index + $size - 1}]]
  incr start_index $size
}
set links {}
foreach group $groups {
  set size [llength $group]
  set first [centre [lindex $group 0]]
  set last [centre [lindex $group end]]
  set best ""
  foreach chain $free_chains {
    if {[dict get $quota $chain] != $size} continue
    set members [lindex $chains $chain]
    for {set index 0} {$index + 1 < [llength $members]} {incr index} {
      set before [lindex $members $index]
      set after [lindex $members [expr {$index + 1}]]
      if {![regexp {^SDF} [[$before getMaster] getName]] || ![regexp {^SDF} [[$after getMaster] getName]]} continue
      set cost [expr {[distance [centre $before] $first] + [distance $last [centre $after]]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        if {![core_domain $before] || ![core_domain $after]} continue
        set best [list $cost $chain $before $after]
      }
    }
  }
  if {$best eq ""} {
    utl::error ECO 15 "No chain link for a group of $size new flops"
  }
  lassign $best cost chain before after
  set free_chains [lsearch -all -inline -not -exact $free_chains $chain]
  # The path into the later flop, hold buffers and all, now leads into the
  # group, and the group's last flop feeds the later one.
  set net [[$after findITerm SI] getNet]
  lappend touched [$net getName]
  [$after findITerm SI] disconnect
  foreach flop $group {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  [$after findITerm SI] connect $net
  lappend links [list $chain [$before getName] [$after getName] $size [expr {$cost / 1000.0}]]
}
set link_report [open $::env(REPORTS_DIR)/eco_scan_links.rpt w]
puts $link_report [format "%-6s %5s %10s  %s" chain flops "gap (um)" "between"]
foreach link [lsort -integer -index 0 $links] {
  lassign $link chain before after size cost
  puts $link_report [format "%-6s %5d %10.1f  %s / %s" $chain $size $cost $before $after]
}
close $link_report

# Only the new cells move into the free sites, and only they are sized and
# buffered against the placement's estimate before routing
proc hold_release_cells {held} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::start $name]} {
      if {$held} {
        $inst setPlacementStatus LOCKED
      } else {
        $inst setPlacementStatus [lindex [dict get $::start $name] 0]
      }
      $inst setDoNotTouch $held
    }
  }
}

# The new cells are padded, so that they spread over more routing than the
# few gcells at the middle of their fan-in
hold_release_cells 1
set_placement_padding -instances $new_insts -left $::env(ECO_PADDING) -right $::env(ECO_PADDING)
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
detailed_placement
check_placement -verbose
hold_release_cells 0

# Routes of the nets that lost a pin are made anew
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info ECO 16 "[llength $eco_new_cells] new cells, wires of $destroyed nets taken up"
global_route -end_incremental -congestion_iterations 50 -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
file copy -force $::env(REPORTS_DIR)/eco_congestion.rpt $::env(REPORTS_DIR)/eco_congestion_grt.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
write_db $::env(RESULTS_DIR)/eco_1_route.odb

# Timing repair on extracted wires, with the release's cells held in place
hold_release_cells 1
source $::env(ECO_REPAIR_TCL)
hold_release_cells 0

# Clock skew of each new flop to the flop of the release whose leaf it hangs on
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error ECO 22 "No rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set skew_report [open $::env(REPORTS_DIR)/eco_clock_skew.rpt w]
puts $skew_report [format "%-50s %9s %9s  %s" "new flop" "SS (ps)" "FF (ps)" "skew to the release's flop on the same leaf"]
set largest 0
foreach pair $leaf_pairs {
  lassign $pair name neighbour
  set skews {}
  foreach scene {slow fast} {
    set skew [expr {[clock_arrival [get_pins $name/CLK] $scene] - [clock_arrival [get_pins $neighbour/CLK] $scene]}]
    lappend skews $skew
    set largest [expr {max($largest, abs($skew))}]
  }
  puts $skew_report [format "%-50s %9.2f %9.2f  %s" $name {*}$skews $neighbour]
}
close $skew_report
utl::info ECO 23 [format "Largest clock skew of a new flop to its neighbour %.2f ps" $largest]

# Router violations stop the ECO
set markers 0
set report [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
}
close $report
utl::info ECO 17 "$markers router violations"
if {$markers > 0} {
  write_db $::env(RESULTS_DIR)/eco_2_route_failed.odb
  utl::error ECO 18 "Detailed routing left $markers violations, listed in eco_route_drc.rpt"
}

# Chains as they now stand
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups "first / last flop"]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [trace_chain $chain]
  lassign [chain_counts $members] flops latches
  lappend lengths $flops
  puts $report [format "%-6s %7d %8d  %s / %s" $chain $flops $latches [[lindex $members 0] getName] \
    [[lindex $members end] getName]]
}
close $report
utl::info ECO 19 "Chain lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], [tcl::mathop::+ {*}$lengths] flops"

# Fill and decap again, and the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Cells of the release against the start
set moved 0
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
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    incr added
  }
}
utl::info ECO 20 "Cells of the release moved $moved, resized $resized, removed $removed; cells added $added"

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/eco_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
