# Scan chains stitched along the clock tree, once it is built

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

# Clock port or pin behind a flop's clock, through buffers, inverters and
# gates, remembered per clock net
set ::clock_roots {}
proc clock_root {flop} {
  set leaf [[$flop findITerm CLK] getNet]
  if {[dict exists $::clock_roots $leaf]} {
    return [dict get $::clock_roots $leaf]
  }
  set net $leaf
  set inverted 0
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      if {[llength $ports] == 0} break
      set root "[[lindex $ports 0] getName]:$inverted"
      dict set ::clock_roots $leaf $root
      return $root
    }
    set inst [$driver getInst]
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $inst]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      set root "[$inst getName]/[[$driver getMTerm] getName]:$inverted"
      dict set ::clock_roots $leaf $root
      return $root
    }
  }
  utl::error FLW 940 "Flop [$flop getName] has no clock"
}

# True if the flop's output reaches another flop's D through buffers and
# inverters alone, as a synchronizer's first stage does
proc feeds_register {flop} {
  set pending [list [[$flop findITerm QN] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} [[$inst getMaster] getName]] && $pin eq "D"} {
        return 1
      }
      if {[is_buffer $inst] || [is_inverter $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst location} {
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
}

# Port buffers go on the west edge, level with their pin.
proc place_at_pin {inst port} {
  set pin [$port getBBox]
  set height [[$inst getMaster] getHeight]
  place_near $inst [list [[[ord::get_db_block] getCoreArea] xMin] [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]]
}

proc port_buffer {port name} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  place_at_pin $buffer $port
  return $buffer
}

# Net that a scan input drives inside the block, behind a port buffer. The
# flow's port buffering leaves these ports out because nothing reads them
# before the stitch.
proc port_load_net {port chain} {
  set block [ord::get_db_block]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$port getName]]
    $port connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set buffer [port_buffer $port scan_in_buffer_$chain]
  set inside [odb::dbNet_create $block scan_in_${chain}_buffered]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inside
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inside
  # Timing repair removes buffers on paths that the functional mode leaves
  # untimed, such as scan_in[0] into the cfg_clk flops, so these are kept.
  $buffer setDoNotTouch 1
  return $inside
}

# Remove cells left driving nothing, such as the ties that held scan_out low
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}

# Walk of the clock tree: the flops of a net nearest first, then its branches
# nearest first. Neighbours in a chain then share a leaf, so that no shift
# path carries the derates of a long unshared clock path into its hold check.
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest {items position} {
  set best 0
  set best_distance ""
  set index 0
  foreach item $items {
    set gap [distance [lindex $item 1] $position]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
    incr index
  }
  return $best
}

proc walk_clock_net {net} {
  if {[dict exists $::walked [$net getId]]} return
  dict set ::walked [$net getId] 1
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]} $cell] && $pin eq "CLK"} {
      lappend flops [list $inst [centre $inst]]
    } elseif {([regexp {^(BUF|HB|INV)} $cell] && $pin eq "A") || ([regexp {^ICG} $cell] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend branches [list [$output getNet] [centre $inst]]
        }
      }
    }
  }
  while {[llength $flops] > 0} {
    set index [nearest $flops $::walk_position]
    lassign [lindex $flops $index] inst ::walk_position
    lappend ::tree_order $inst
    set flops [lreplace $flops $index $index]
  }
  while {[llength $branches] > 0} {
    set index [nearest $branches $::walk_position]
    set branch [lindex $branches $index 0]
    set branches [lreplace $branches $index $index]
    walk_clock_net $branch
  }
}

set ::walked {}
set ::tree_order {}
set ::walk_position {0 0}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      walk_clock_net [$port getNet]
    }
  }
}

# Flops that no clock port reaches follow in the order of their place.
set reached {}
foreach inst $::tree_order {
  dict set reached $inst 1
}
set stray {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]] && ![dict exists $reached $inst]} {
    lappend stray [list $inst {*}[centre $inst]]
  }
}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $stray]] {
  lappend ::tree_order [lindex $entry 0]
}
utl::info FLW 945 "[expr {[llength $::tree_order] - [llength $stray]}] flops in clock tree order, [llength $stray] by place"

# Flops and their clock domains
set flops {}
set domain_size {}
foreach inst $::tree_order {
  regexp {^SDF([HL])} [[$inst getMaster] getName] -> edge
  set domain [clock_root $inst]
  # falling-edge flops shift ahead of rising-edge ones of the same clock
  set domain [expr {$edge eq "L" ? "$domain:0" : "$domain:1"}]
  lappend flops [list $inst {*}[centre $inst] $domain]
  dict incr domain_size $domain
}
set total [llength $flops]
if {$total < $chain_count} {
  utl::error FLW 941 "Only $total scan flops for $chain_count chains"
}

# Domains in chain order: falling edges first, then the smaller domains, so
# that the main clock's flops end every chain and a chain passes each clock
# boundary at most once
set domains {}
dict for {domain size} $domain_size {
  lappend domains [list [string index $domain end] $size $domain]
  utl::info FLW 942 "Clock domain $domain: $size flops"
}
set domains [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $domains]]]
set walk {}
foreach entry $domains {
  set domain [lindex $entry 2]
  foreach flop $flops {
    if {[lindex $flop 3] eq $domain} {
      lappend walk $flop
    }
  }
}

# Sixteen chains of equal count cut from the walk
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set start 0
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set ordered [lrange $walk $start [expr {$start + $length - 1}]]
  incr start $length

  # Never end a chain, or leave a clock domain through a lockup latch, on a
  # synchronizer stage that feeds another: the scan path would become a second
  # load of that stage. Each stretch of one domain therefore ends on a flop
  # that feeds no register, moved there from within the stretch.
  set index 0
  while {$index < [llength $ordered]} {
    set domain [lindex $ordered $index 3]
    set first $index
    while {$index + 1 < [llength $ordered] && [lindex $ordered [expr {$index + 1}] 3] eq $domain} {
      incr index
    }
    set end $index
    for {set pick $end} {$pick >= $first} {incr pick -1} {
      if {![feeds_register [lindex $ordered $pick 0]]} break
    }
    if {$pick < $first} {
      utl::error FLW 943 "Chain $chain has no $domain flop that may end its stretch of that domain"
    }
    if {$pick != $end} {
      set moved [lindex $ordered $pick]
      set ordered [linsert [lreplace $ordered $pick $pick] $end $moved]
    }
    incr index
  }
  lappend chains $ordered
}

# Stitch
set latch_cell [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s  %s" chain flops lockups "first / last flop"]
set total_lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $chains $chain]
  set net [port_load_net [$block findBTerm "scan_in\[$chain\]"] $chain]
  set previous ""
  set lockups 0
  foreach entry $ordered {
    lassign $entry flop x y domain
    if {$previous ne "" && $domain ne [lindex $previous 3]} {
      # lockup latch on the launching flop's clock, open while it is low
      set launcher [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_cell "scan_lockup_${chain}_$lockups"]
      set latched [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      place_near $latch [list [expr {([lindex $previous 1] + $x) / 2}] [expr {([lindex $previous 2] + $y) / 2}]]
      set net $latched
      incr lockups
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
    set previous $entry
  }

  # Chain end to scan_out, through the port buffer or a new one at the pin
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver [driver_of $port_net]
  if {$driver ne "" && [is_buffer [$driver getInst]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_dangling $old
    place_at_pin $buffer $port
  } else {
    if {$driver ne ""} {
      set tie [$driver getInst]
      $driver disconnect
      if {[regexp {^TIE} [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    set buffer [port_buffer $port scan_out_buffer_$chain]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }

  incr total_lockups $lockups
  puts $report [format "%-6d %7d %8d  %s / %s" $chain [llength $ordered] $lockups \
    [[lindex $ordered 0 0] getName] [[lindex $ordered end 0] getName]]
}
close $report
utl::info FLW 944 "Stitched $total flops into $chain_count chains of $base to [expr {$base + ($extra > 0)}], with $total_lockups lockup latches"

# Supplies of the new latches and buffers
global_connect
