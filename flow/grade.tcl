# Speed grade on release 1.1's routed database: Vt swaps on the failing cones, hold at FF, routing of what changed

source $::env(SCRIPTS_DIR)/load.tcl
load_design grade_0_start.odb grade_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_thread_count $::env(NUM_CORES)
set report_dir $::env(REPORTS_DIR)
set_dont_use $::env(DONT_USE_CELLS)

# The constraints must be the grade's: the core clock and the longest bound at the grade's period
set period [get_property [get_clocks clk] period]
if {abs($period - $::env(GRADE_PERIOD_PS)) > 0.01} {
  utl::error FLW 1001 "The core clock reads $period ps after loading, not $::env(GRADE_PERIOD_PS)"
}
set resolved $report_dir/grade_constraints.sdc
write_sdc -no_timestamp $resolved
set bounds {}
set file [open $resolved]
set text [string map [list "\\\n" " "] [read $file]]
close $file
foreach line [split $text \n] {
  if {![string match set_max_delay* $line]} continue
  if {![regexp {\s([-\d.eE]+)\s*$} $line -> bound]} {
    utl::error FLW 1002 "No bound read from the written constraint: $line"
  }
  lappend bounds $bound
}
if {[llength $bounds] == 0} {
  utl::error FLW 1003 "The constraints hold no set_max_delay"
}
set longest [tcl::mathfunc::max {*}$bounds]
if {abs($longest - $::env(GRADE_PERIOD_PS)) > 0.01} {
  utl::error FLW 1004 "The longest set_max_delay is $longest ps, not $::env(GRADE_PERIOD_PS)"
}
utl::info FLW 1005 "Core clock $period ps, [llength $bounds] max delays, the longest $longest ps"

# Every cell of release 1.1 as it stands
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] \
    [$inst getPlacementStatus]]
}

# Shift mode beside the functional one, and the routed wires extracted
set ::clock_tree_built 1
source $::env(SHIFT_MODE_TCL)
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

proc report_slack {label} {
  puts "Grade timing $label"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
}
report_slack "at the start"
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $report_dir/grade_setup_ends_start.rpt

# Vt swaps
# LVT and SLVT twins have the same footprint and pins, so a swap keeps its wires and needs no routing. Each round
# takes the endpoints under the setup margin, worst first, and on each path swaps the LVT gate with the largest
# delay that no earlier path of the round has taken. Registers, latches and clock gates keep their cells, so the
# clock tree and its sinks stay as released, and so do cells that the layout holds. A twin that the layout does not
# use is not taken.
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$twin getName]]} {
      return ""
    }
  }
  return [$twin getName]
}

proc swappable {inst} {
  set odb_inst [sta::sta_to_db_inst $inst]
  if {[$odb_inst isDoNotTouch]} {
    return 0
  }
  set master [$odb_inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$odb_inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return [expr {[slvt_twin [$master getName]] ne ""}]
}

set margin $::env(GRADE_SETUP_MARGIN)
set swaps {}
set swap_report [open $report_dir/grade_vt_swaps.rpt w]
puts $swap_report [format "%-5s %-60s %-24s %-24s %9s %9s" round cell from to "gate ps" "path ps"]
for {set round 1} {$round <= $::env(GRADE_VT_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set taken {}
  set stuck 0
  foreach path_end $ends {
    set best ""
    set previous ""
    foreach point [get_property $path_end points] {
      set arrival [get_property $point arrival]
      set pin [get_property $point pin]
      if {$previous ne "" && ![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
        set inst [get_cells -of_objects $pin]
        set name [get_full_name $inst]
        set delay [expr {$arrival - $previous}]
        if {![dict exists $taken $name] && [swappable $inst] && ($best eq "" || $delay > [lindex $best 1])} {
          set best [list $inst $delay]
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    lassign $best inst delay
    set name [get_full_name $inst]
    set from [get_property $inst ref_name]
    set to [slvt_twin $from]
    dict set taken $name 1
    replace_cell $inst $to
    dict set swaps $name [list $from $to]
    puts $swap_report [format "%-5d %-60s %-24s %-24s %9.2f %9.2f" $round $name $from $to $delay \
      [get_property $path_end slack]]
  }
  utl::info FLW 1006 "Round $round: [llength $ends] ends under the margin, [dict size $taken] swaps, $stuck paths with no LVT gate left"
  if {[dict size $taken] == 0} {
    break
  }
}
close $swap_report
utl::info FLW 1007 "[dict size $swaps] gates swapped from LVT to SLVT"
report_slack "after the Vt swaps"

# Setup that the swaps left is sized and buffered, cause by cause, before hold
set routed 0
set setup_left [expr {[sta::worst_slack_cmd max] * 1e12 < $margin}]
set hold_left [expr {[sta::worst_slack_cmd min] * 1e12 < $::env(GRADE_HOLD_MARGIN)}]
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $margin -digits 2 \
  > $report_dir/grade_setup_after_swaps.rpt

# Registers, latches, clock gates and the clock tree's buffers keep their cells in the repairs too
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    $inst setDoNotTouch 1
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      break
    }
  }
}

if {$setup_left || $hold_left} {
  # New and larger cells take the sites of fill and decap, which are placed again after routing
  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  if {$setup_left} {
    # A larger cell may push its neighbours aside, and the count below gives each move
    source $::env(GRADE_SETUP_TCL)
    detailed_placement
  }
  if {[sta::worst_slack_cmd min] * 1e12 < $::env(GRADE_HOLD_MARGIN)} {
    foreach inst [$block getInsts] {
      if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus LOCKED
      }
    }
    # Hold takes the HB delay cells as the release's did
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
    unset_dont_use $delay_cells
    source $::env(GRADE_HOLD_TCL)
    set_dont_use $delay_cells
    detailed_placement
    foreach inst [$block getInsts] {
      if {[dict exists $start [$inst getName]]} {
        $inst setPlacementStatus [lindex [dict get $start [$inst getName]] 3]
      }
    }
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $report_dir/grade_congestion.rpt
  set route_args [list -output_drc $report_dir/grade_route_drc.rpt -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set routed 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  report_slack "after routing"
}

# Router violations stop the grade
if {$routed} {
  set markers 0
  set report [open $report_dir/grade_route_drc.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
  }
  close $report
  utl::info FLW 1008 "$markers router violations"
  if {$markers > 0} {
    write_db $::env(RESULTS_DIR)/grade_route_failed.odb
    utl::error FLW 1009 "Detailed routing left $markers violations, listed in grade_route_drc.rpt"
  }
}

# Cells of release 1.1 against the start
set moved 0
set resized 0
set removed 0
set change_report [open $report_dir/grade_cell_changes.rpt w]
puts $change_report [format "%-60s %-24s %-24s %s" cell from to change]
foreach name [dict keys $start] {
  if {[string match FILLER_* $name]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    puts $change_report [format "%-60s %-24s %-24s %s" $name [lindex [dict get $start $name] 2] - removed]
    continue
  }
  lassign [dict get $start $name] location orient master
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
    puts $change_report [format "%-60s %-24s %-24s %s" $name $master [[$inst getMaster] getName] moved]
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    set kind [expr {[dict exists $swaps $name] ? "Vt swap" : "resized"}]
    puts $change_report [format "%-60s %-24s %-24s %s" $name $master [[$inst getMaster] getName] $kind]
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]] && ![string match FILLER_* [$inst getName]]} {
    incr added
    puts $change_report [format "%-60s %-24s %-24s %s" [$inst getName] - [[$inst getMaster] getName] added]
  }
}
close $change_report
utl::info FLW 1010 "Cells of release 1.1 moved $moved, resized $resized, removed $removed; cells added $added"

report_slack "at the end"
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $report_dir/grade_setup_ends.rpt
report_checks -path_delay min -group_path_count 200 -endpoint_path_count 1 -format end \
  > $report_dir/grade_hold_ends.rpt
report_checks -path_delay max -digits 2 > $report_dir/grade_setup_path.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/grade_0_start.sdc $::env(RESULTS_DIR)/5_route.sdc
