# Scan chains, SRAM clock taps, port budgets from the tree, timing repair

source $::env(SCAN_STITCH_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Midpoint of the early and late arrival of a rising clock edge at a pin
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 952 "No rising clock edge reaches [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin is_register_clock] && [lsearch -exact [get_property [get_property $pin clocks] name] $clock] >= 0} {
      lappend sinks $pin
    }
  }
  return $sinks
}

proc mean_insertion {sinks scene} {
  return [mean [lmap pin $sinks {clock_arrival $pin $scene}]]
}

# Clock ports that drive registers directly get a root buffer
foreach port {clk cfg_clk} {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net $port -buffer_cell BUFx12f_ASAP7_75t_L \
      -buffer_name ${port}_root -net_name ${port}_root
    utl::info FLW 953 "Clock $port drove $direct sinks without a tree, so it got a root buffer"
  }
}

# Taps: the load pins of every net of the ungated clk tree, with their arrival
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]] || ![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend taps [list $net [clock_arrival [get_pins [$inst getName]/A] slow] $x $y]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 954 "[llength $taps] clk tree pins to tap SRAM clocks from"

# Registers that drive each SRAM, and their mean clock arrival at each corner
proc launch_arrival {name scene} {
  set block [ord::get_db_block]
  set times {}
  foreach pin [get_fanin -to [get_pins -of_objects [get_cells $name] -filter "direction == input"] -startpoints_only] {
    set source [$block findInst [get_full_name [get_property $pin instance]]]
    if {[get_property $pin is_register_clock] && ![[$source getMaster] isBlock]} {
      lappend times [clock_arrival $pin $scene]
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 955 "No register drives SRAM $name"
  }
  return [mean $times]
}

proc place_cell {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set margin [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - $margin))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
  $inst setPlacementStatus PLACED
}

# Nets take a suffix because a netlist may not give a cell and a net one name
proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $net setSigType CLOCK
  return $net
}

# SRAM clocks lead the registers that drive the SRAMs by this much at the slow
# corner, so that the fakeram's 50 ps hold needs no buffers on its inputs.
set lead 60

# One branch for each canyon's SRAMs: a head buffer at the tap drives a
# repeater halfway, a buffer between the clock pins and a buffer beside each
# pin. The head keeps the long wire off the tree net, so that the tree's own
# registers keep their arrival.
set db [ord::get_db]
set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry name clock_net
  dict lappend groups [lindex [split $name .] 0] $name
}
set branches {}
dict for {group names} $groups {
  set head [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_${group}_head]
  set middle [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] sram_clock_${group}_middle]
  set centre [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] sram_clock_$group]
  [$head findITerm Y] connect [clock_net sram_clock_${group}_head]
  [$middle findITerm A] connect [[$head findITerm Y] getNet]
  [$middle findITerm Y] connect [clock_net sram_clock_${group}_middle]
  [$centre findITerm A] connect [[$middle findITerm Y] getNet]
  set trunk [clock_net sram_clock_$group]
  [$centre findITerm Y] connect $trunk
  set xs {}
  set ys {}
  set launch {}
  foreach name $names {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set gap [expr {3 * $dbu}]
    set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - $gap : [$box xMax] + $gap}]
    set leaf_name sram_clock_[regsub -all {\W+} $name _]
    set leaf [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] $leaf_name]
    set leaf_net [clock_net $leaf_name]
    [$leaf findITerm A] connect $trunk
    [$leaf findITerm Y] connect $leaf_net
    [$inst findITerm clk] connect $leaf_net
    place_cell $leaf $x $y
    lappend xs $x
    lappend ys $y
    lappend launch [launch_arrival $name slow]
  }
  set x [expr {round([mean $xs])}]
  set y [expr {round([mean $ys])}]
  place_cell $centre $x $y
  dict set branches $group [list $head [expr {[mean $launch] - $lead}] $x $y $names $middle]
}
global_connect

# Each branch is tapped where the arrival at the tap, the wire to the centre
# buffer and the rest of the branch add up to the target. The wire delay is
# modelled by its length, in two halves, and the rest is measured. Each round
# tries a new tap and the best one is kept.
proc wire_delay {length} {
  set half [expr {$length / 2}]
  return [expr {2 * 0.032 * $half * (0.173 * $half / 2 + 1.0)}]
}

proc choose_tap {taps target rest x y tried} {
  set best ""
  foreach tap $taps {
    lassign $tap net arrival tap_x tap_y
    if {[$net getName] in $tried} continue
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set wire [wire_delay $length]
    set cost [expr {abs($arrival + $wire + $rest - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $tap]
    }
  }
  return [lindex $best 1]
}

proc branch_error {names target} {
  set times {}
  foreach name $names {
    lappend times [clock_arrival [get_pins $name/clk] slow]
  }
  return [expr {[mean $times] - $target}]
}

proc connect_head {branch tap} {
  lassign $branch head target x y names middle
  lassign $tap net arrival tap_x tap_y
  set input [$head findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  place_cell $head $tap_x $tap_y
  place_cell $middle [expr {($tap_x + $x) / 2}] [expr {($tap_y + $y) / 2}]
}

set rests {}
set best {}
set tried {}
dict for {group branch} $branches {
  dict set rests $group 80
  dict set tried $group {}
}
for {set round 0} {$round < 6} {incr round} {
  dict for {group branch} $branches {
    lassign $branch head target x y names
    set tap [choose_tap $taps $target [dict get $rests $group] $x $y [dict get $tried $group]]
    dict lappend tried $group [[lindex $tap 0] getName]
    connect_head $branch $tap
    dict set chosen $group $tap
  }
  estimate_parasitics -placement
  dict for {group branch} $branches {
    lassign $branch head target x y names
    set error [branch_error $names $target]
    if {![dict exists $best $group] || abs($error) < abs([lindex [dict get $best $group] 1])} {
      dict set best $group [list [dict get $chosen $group] $error]
    }
    lassign [dict get $chosen $group] net arrival tap_x tap_y
    set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / 1000.0}]
    set wire [wire_delay $length]
    dict set rests $group [expr {$target + $error - $arrival - $wire}]
    utl::info FLW 956 [format "Round %d, %s tapped at %s, %.1f ps off" $round $group [$net getName] $error]
  }
}
dict for {group branch} $branches {
  connect_head $branch [lindex [dict get $best $group] 0]
}
estimate_parasitics -placement

# SRAM clock report
set report [open $::env(REPORTS_DIR)/4_sram_clocks.rpt w]
puts $report [format "%-50s %-22s %9s %9s %9s %9s" SRAM tap launch_ss lead_ss launch_ff lead_ff]
dict for {group branch} $branches {
  lassign $branch head target x y names
  foreach name $names {
    set pin [get_pins $name/clk]
    set slow [launch_arrival $name slow]
    set fast [launch_arrival $name fast]
    puts $report [format "%-50s %-22s %9.1f %9.1f %9.1f %9.1f" $name [[[$head findITerm A] getNet] getName] \
      $slow [expr {$slow - [clock_arrival $pin slow]}] $fast [expr {$fast - [clock_arrival $pin fast]}]]
  }
}
close $report

# cfg_clk root delay
# Shift mode drives both clock ports from one tester clock, and the cfg_clk
# tree is some 250 ps shorter than the clk tree. Its flops would then launch
# into clk flops and reg_rdata well before the mean arrival that the port
# budgets count from, so we add clock buffers at the cfg_clk root until its
# mean insertion at the slow corner is within half a buffer of clk's. In the
# functional mode cfg_clk is asynchronous to clk and its ports count from its
# own mean arrival, so the longer insertion costs nothing there.
set clk_mean [mean_insertion [clock_sinks clk] slow]
set cfg_sinks [clock_sinks cfg_clk]
set cfg_mean [mean_insertion $cfg_sinks slow]
set root [lindex [[[$block findBTerm cfg_clk] getNet] getITerms] 0]
lassign [$root getAvgXY] found root_x root_y
set root_location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
set delay_buffers 0
set step 0
while {$clk_mean - $cfg_mean > $step / 2} {
  if {$delay_buffers == 24} {
    utl::error FLW 957 [format "cfg_clk is still %.1f ps ahead of clk after %d delay buffers" \
      [expr {$clk_mean - $cfg_mean}] $delay_buffers]
  }
  set buffer [insert_buffer -net cfg_clk -buffer_cell BUFx4_ASAP7_75t_L -location $root_location \
    -buffer_name cfg_clk_delay_$delay_buffers -net_name cfg_clk_delay_$delay_buffers]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  incr delay_buffers
  estimate_parasitics -placement
  set previous $cfg_mean
  set cfg_mean [mean_insertion $cfg_sinks slow]
  set step [expr {$cfg_mean - $previous}]
}
utl::info FLW 958 [format "cfg_clk got %d delay buffers, mean insertion %.1f ps against %.1f for clk at the slow corner" \
  $delay_buffers $cfg_mean $clk_mean]

# Port buffers
# Placement buffers the signal ports once, but its timing repair may size a
# port's logic in place of the buffer or leave a port with none, and the
# hand-off rule is a buffer between every signal port and the logic. A port
# found without one gets it here, ahead of repair.
proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $port in {clk cfg_clk}} continue
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
  } else {
    set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $iterms] == 1 && [is_buffer [[lindex $iterms 0] getInst]]} continue
    if {[llength $iterms] != 1 || [llength $drivers] != 1} {
      utl::error FLW 959 "Output port $port shares its net with [expr {[llength $iterms] - 1}] other pins"
    }
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer_$port_buffers -net_name port_buffer_net_$port_buffers
  utl::info FLW 960 "Port $port met logic without a buffer and got port_buffer_$port_buffers"
  incr port_buffers
}
utl::info FLW 961 "$port_buffers ports got a buffer after the tree"
# The later repairs rebuild logic cones and can take a port buffer into them,
# so each net between a signal port and its buffer is kept as it is. Repair
# still sizes the buffer, and hold cells go behind it.
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk cfg_clk}} continue
  [$bterm getNet] setDoNotTouch 1
  incr kept
}
utl::info FLW 962 "$kept port nets are kept from repair"

# Port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold with the HB delay cells, which the platform bars
# along with every fractional size. One of them does the work of two or three
# BUFx2 on an input with a short path, such as the camera data.
repair_timing_helper -setup
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing_helper -hold
source $::env(SHIFT_MODE_TCL)
estimate_parasitics -placement
repair_timing_helper -hold
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock tree report: register arrivals at each corner, and the spread of the
# south port registers about the mean of all registers
proc port_registers {} {
  set pins {}
  foreach pin [get_fanout -from [get_ports {cam_a_valid cam_a_data* cam_b_valid cam_b_data* eye_ready}] -endpoints_only] {
    set clock [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
    if {[llength $clock] == 1 && [get_property $clock is_register_clock]} {
      lappend pins $clock
    }
  }
  foreach pin [get_fanin -to [get_ports {cam_a_ready cam_b_ready eye_valid eye_data*}] -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}

set report [open $::env(REPORTS_DIR)/4_clock_tree.rpt w]
set ports [port_registers]
puts $report [format "%-8s %-6s %7s %7s %7s %7s %7s %7s %7s" clock corner sinks min mean max skew ports port_off]
foreach clock {clk cfg_clk} {
  set sinks [clock_sinks $clock]
  foreach scene {slow fast} {
    set times [lmap pin $sinks {clock_arrival $pin $scene}]
    set average [mean $times]
    set offsets {}
    if {$clock eq "clk"} {
      set offsets [lmap pin $ports {expr {abs([clock_arrival $pin $scene] - $average)}}]
    }
    puts $report [format "%-8s %-6s %7d %7.1f %7.1f %7.1f %7.1f %7d %7.1f" $clock $scene [llength $times] \
      [tcl::mathfunc::min {*}$times] $average [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
      [llength $offsets] [expr {[llength $offsets] ? [tcl::mathfunc::max {*}$offsets] : 0}]]
  }
}
close $report
