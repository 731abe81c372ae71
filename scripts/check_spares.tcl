# Spare clusters of an ECO layout against their plan: content, tied inputs, open outputs and reach

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok:   $message"
}

# A fault that repeats in every cluster would bury the log, so each group of
# rules names its first ten offenders and then gives the total.
set listed {}
proc fail_listed {group message} {
  global failures listed
  dict incr listed $group
  if {[dict get $listed $group] <= 10} {
    fail $message
  } else {
    incr failures
  }
}

proc listed_total {group what} {
  global listed
  if {[dict exists $listed $group] && [dict get $listed $group] > 10} {
    puts "FAIL: [dict get $listed $group] $what in all, the first 10 named above"
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pins of a spare that the fix uses. Every input leaves the tie, except a
# constant one's, and every output drives a load of the fix.
proc check_used {inst use tie_net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    set pin [pin_name $iterm]
    if {[$mterm getIoType] eq "INPUT"} {
      if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} continue
      if {$use eq "constant_one"} {
        if {$net eq "NULL" || [$net getId] != [$tie_net getId]} {
          fail_listed used_pin "$pin of a constant one is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on its cluster's tie net"
        }
      } elseif {$net eq "NULL"} {
        fail_listed used_pin "$pin of a used spare is open"
      } elseif {[$net getId] == [$tie_net getId]} {
        fail_listed used_pin "$pin of a used spare is still on its cluster's tie net [$net getName]"
      } elseif {[tie_driven $net]} {
        fail_listed used_pin "$pin of a used spare is on tie net [$net getName]"
      }
    } elseif {$net eq "NULL" || [loads_of $net] == 0} {
      fail_listed used_pin "$pin of a used spare drives nothing"
    } elseif {[tie_driven $net]} {
      fail_listed used_pin "$pin of a used spare is on tie net [$net getName]"
    }
  }
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc loads_of {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Nearest unused spare of every kind from one point. Clusters are visited in
# the order of the least distance that any of their cells can have, and the
# walk stops once no cluster left can bring a kind closer.
proc nearest_by_kind {x y} {
  global reach_clusters reach_kinds
  set order {}
  foreach entry $reach_clusters {
    lassign $entry cx cy spread members
    lappend order [list [expr {abs($x - $cx) + abs($y - $cy) - $spread}] $members]
  }
  set best {}
  foreach kind $reach_kinds {
    dict set best $kind Inf
  }
  set farthest Inf
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry bound members
    if {$bound >= $farthest} break
    foreach member $members {
      lassign $member kind sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < [dict get $best $kind]} {
        dict set best $kind $distance
      }
    }
    set farthest [tcl::mathfunc::max {*}[dict values $best]]
  }
  return $best
}

if {[catch {

  # Inputs
  foreach name {LEFS DEF PLAN REACH_UM MAP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set reach_um $::env(REACH_UM)
  if {![string is double -strict $reach_um] || $reach_um <= 0} {
    error "REACH_UM is not a positive number: $reach_um"
  }
  set clusters_min ""
  if {[info exists ::env(CLUSTERS_MIN)] && $::env(CLUSTERS_MIN) ne ""} {
    set clusters_min $::env(CLUSTERS_MIN)
    if {![string is integer -strict $clusters_min] || $clusters_min < 0} {
      error "CLUSTERS_MIN is not a count: $clusters_min"
    }
  }
  set used_list ""
  if {[info exists ::env(USED_SPARES)]} {
    set used_list [string trim $::env(USED_SPARES)]
  }
  set reach_report ""
  if {[info exists ::env(REACH_REPORT)]} {
    set reach_report $::env(REACH_REPORT)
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
  set dbu [$block getDbUnitsPerMicron]

  # Plan: kind, master and count of every cluster's cells, one kind a tie cell
  set plan {}
  set tie_kind ""
  set handle [open $::env(PLAN)]
  set number 0
  while {[gets $handle line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || $line eq "kind,master,per_cluster"} continue
    if {![regexp {^([a-z][a-z0-9]*),(\w+),([1-9][0-9]*)$} $line -> kind master count]} {
      error "unreadable line $number of $::env(PLAN): $line"
    }
    if {[dict exists $plan $kind]} {
      error "kind $kind is planned twice in $::env(PLAN)"
    }
    if {[$db findMaster $master] eq "NULL"} {
      error "the LEFs have no $master for spare kind $kind"
    }
    if {[regexp {^TIE(LO|HI)} $master]} {
      if {$tie_kind ne "" || $count != 1} {
        error "$::env(PLAN) must plan exactly one tie cell a cluster"
      }
      set tie_kind $kind
    }
    dict set plan $kind [list $master $count]
  }
  close $handle
  if {$tie_kind eq ""} {
    error "$::env(PLAN) plans no tie cell"
  }
  set per_cluster 0
  dict for {kind entry} $plan {
    incr per_cluster [lindex $entry 1]
  }

  # Match the longest kind first, because kinds such as nand2 end in digits
  # and a cell's number follows its kind directly (spare_c07_nand21).
  set kinds [lsort -command {apply {{a b} {expr {[string length $b] - [string length $a]}}}} [dict keys $plan]]

  # Used spares of a metal-only fix, none without a list
  set used {}
  set unused [expr {$used_list eq "" ? "" : "unused "}]
  if {$used_list ne ""} {
    set handle [open $used_list]
    set number 0
    set header 0
    while {[gets $handle line] >= 0} {
      incr number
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
        error "unreadable line $number of $used_list: $line"
      }
      if {[dict exists $used $name]} {
        fail_listed used "$name is listed twice in $used_list"
        continue
      }
      dict set used $name [list $kind $use]
    }
    close $handle
    if {[dict size $used] == 0} {
      error "$used_list lists no spare"
    }
  }

  # Spares, placed cells and standard cells
  set clusters {}
  set spare_kinds {}
  set placed_cells 0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set physical [is_physical $master]
    if {!$physical} {
      incr placed_cells
    }
    set name [$inst getName]
    if {![string match "spare_*" $name]} {
      if {!$physical && ![$master isBlock]} {
        lappend cells $inst
      }
      continue
    }
    if {![$inst isPlaced]} {
      fail_listed cell "$name is not placed"
    }
    if {![regexp {^spare_c([0-9]{2,3})_([a-z0-9]+)$} $name -> digits suffix]} {
      fail_listed cell "$name is a spare outside the cluster names spare_c<cluster>_<kind><number>"
      continue
    }
    set found ""
    foreach kind $kinds {
      if {[string first $kind $suffix] == 0 && [regexp {^[0-9]*$} [string range $suffix [string length $kind] end]]} {
        set found $kind
        break
      }
    }
    if {$found eq ""} {
      fail_listed cell "$name is of a kind that the plan does not list"
      continue
    }
    set planned [lindex [dict get $plan $found] 0]
    if {[$master getName] ne $planned} {
      fail_listed cell "$name is [$master getName], the plan's $found is $planned"
    }
    scan $digits %d index
    dict lappend clusters $index [list $inst $found]
    dict set spare_kinds $name $found
  }
  listed_total cell "spare cells break the names or masters of the plan"
  if {[dict size $clusters] == 0} {
    error "no spare cluster in $::env(DEF)"
  }

  # Used list against the layout and the plan
  # A flop kind is used only as a scan flop and an inverter alone gives a
  # constant one, so the use must fit the kind's master.
  set used_ok {}
  dict for {name entry} $used {
    lassign $entry kind use
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail_listed used "$name of the used list is not in $::env(DEF)"
      continue
    }
    if {![dict exists $spare_kinds $name]} {
      fail_listed used "$name of the used list is not a spare cell ([[$inst getMaster] getName])"
      continue
    }
    if {![dict exists $plan $kind]} {
      fail_listed used "$name is listed as $kind, a kind that the plan does not list"
      continue
    }
    set master [[$inst getMaster] getName]
    set planned [lindex [dict get $plan $kind] 0]
    if {$kind ne [dict get $spare_kinds $name] || $master ne $planned} {
      fail_listed used "$name is listed as $kind ($planned), but it is of kind [dict get $spare_kinds $name] ($master)"
      continue
    }
    if {$kind eq $tie_kind} {
      fail_listed used "$name is the cluster's tie cell, which a fix never uses"
      continue
    }
    set flop [regexp {^(SDF|DFF)} $master]
    set fits [switch -- $use {
      logic        {expr {!$flop}}
      constant_one {regexp {^INV} $master}
      scan_flop    {regexp {^SDF} $master}
      default      {expr 0}
    }]
    if {!$fits} {
      fail_listed used "$name ($master) is listed for use $use, which does not fit its kind $kind"
      continue
    }
    dict set used_ok $name $use
  }
  listed_total used "entries of the used list are wrong"
  if {$used_list ne ""} {
    set uses {}
    dict for {name use} $used_ok {
      dict incr uses $use
    }
    puts "info: [dict size $used] spares listed as used in $used_list ([join [lmap {use count} $uses {list $count $use}] {, }])"
    if {![dict exists $listed used]} {
      pass "every listed spare is in the layout, of its listed kind and master, in a use that fits it"
    }
  }

  # Cluster content
  set spares 0
  set kind_counts {}
  foreach index [lsort -integer [dict keys $clusters]] {
    set counts {}
    foreach member [dict get $clusters $index] {
      dict incr counts [lindex $member 1]
      incr spares
    }
    set wrong {}
    dict for {kind entry} $plan {
      set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr kind_counts $kind $count
      if {$count != [lindex $entry 1]} {
        lappend wrong "$count $kind of [lindex $entry 1]"
      }
    }
    if {[llength $wrong] > 0} {
      fail_listed cluster "cluster $index holds [join $wrong {, }]"
    }
  }
  listed_total cluster "clusters differ from the plan"
  set cluster_count [dict size $clusters]
  puts [format "info: %d clusters of %d cells, %d spare and tie cells, %.2f%% of %d placed cells" \
    $cluster_count $per_cluster $spares [expr {100.0 * $spares / $placed_cells}] $placed_cells]
  puts [format "info:   %-8s %-24s %5s" kind master cells]
  dict for {kind entry} $plan {
    puts [format "info:   %-8s %-24s %5d" $kind [lindex $entry 0] [dict get $kind_counts $kind]]
  }
  if {![dict exists $listed cluster]} {
    pass "every one of $cluster_count clusters holds the plan's $per_cluster cells"
  }
  if {$clusters_min ne ""} {
    if {$cluster_count >= $clusters_min} {
      pass "$cluster_count clusters, at least $clusters_min"
    } else {
      fail "$cluster_count clusters, fewer than $clusters_min"
    }
  }

  # Inputs on the cluster's own tie, outputs open
  # A flop's clock pin is left to the floorplan check, which wants it on an
  # ungated leaf of clk.
  foreach index [lsort -integer [dict keys $clusters]] {
    set tie_net "NULL"
    foreach member [dict get $clusters $index] {
      lassign $member inst kind
      if {$kind ne $tie_kind} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set tie_net [$iterm getNet]
        }
      }
      if {$tie_net eq "NULL"} {
        fail_listed pin "tie cell [$inst getName] drives no net"
      } elseif {[llength [lmap other [$tie_net getITerms] {expr {[$other isOutputSignal] ? 1 : [continue]}}]] > 1
                || [llength [$tie_net getBTerms]] > 0} {
        fail_listed pin "tie net [$tie_net getName] of cluster $index has another driver or a port"
      }
    }

    # Inputs of a cluster without a tie net are not listed one by one, because
    # the cluster has failed already.
    foreach member [dict get $clusters $index] {
      lassign $member inst kind
      if {$kind eq $tie_kind} continue
      set name [$inst getName]
      if {[dict exists $used_ok $name]} {
        if {$tie_net ne "NULL"} {
          check_used $inst [dict get $used_ok $name] $tie_net
        }
        continue
      }
      if {[dict exists $used $name]} continue
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "INPUT"} {
          if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} continue
          if {$tie_net eq "NULL"} continue
          if {$net eq "NULL"} {
            fail_listed pin "[pin_name $iterm] is open"
          } elseif {[$net getId] != [$tie_net getId]} {
            fail_listed pin "[pin_name $iterm] is on [$net getName], not on its cluster's tie net"
          }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          fail_listed pin "[pin_name $iterm] drives [$net getName], a spare output must be open"
        }
      }
    }
  }
  listed_total pin "tie and spare pins break the rules"
  listed_total used_pin "pins of used spares break the rules"
  if {![dict exists $listed pin]} {
    pass "every ${unused}spare input on its cluster's tie net, every ${unused}spare output open"
  }
  if {[dict size $used_ok] > 0 && ![dict exists $listed used_pin]} {
    pass "[dict size $used_ok] used spares: inputs off the tie (a constant one's on it), outputs driving the fix and off every tie"
  }

  # Cluster centres and the spare map
  set centres {}
  set map [open $::env(MAP) w]
  puts $map "cluster,x_um,y_um,cells"
  foreach index [lsort -integer [dict keys $clusters]] {
    set members [dict get $clusters $index]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [centre [lindex $member 0]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    lappend centres [list $index $x $y]
    puts $map [format "%d,%.3f,%.3f,%d" $index [um $x] [um $y] [llength $members]]
  }
  close $map
  puts "info: spare map of $cluster_count clusters in $::env(MAP)"

  # Reach: Manhattan distance from every standard cell to the nearest unused
  # spare of each kind, the largest of every kind and the cells beyond reach
  if {[llength $cells] == 0} {
    error "no standard cell in $::env(DEF)"
  }
  set reach [expr {$reach_um * $dbu}]
  set reach_clusters {}
  set unused_counts {}
  foreach entry $centres {
    lassign $entry index cx cy
    set spread 0
    set members {}
    foreach member [dict get $clusters $index] {
      lassign $member inst kind
      if {[dict exists $used [$inst getName]]} continue
      lassign [centre $inst] x y
      lappend members [list $kind $x $y]
      dict incr unused_counts $kind
      set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
    }
    lappend reach_clusters [list $cx $cy $spread $members]
  }
  set reach_kinds [dict keys $plan]
  set largest {}
  set beyond_counts {}
  foreach kind $reach_kinds {
    dict set largest $kind {-1 ""}
    dict set beyond_counts $kind 0
  }
  set beyond_cells 0
  set beyond_lines {}
  foreach inst $cells {
    lassign [centre $inst] x y
    set outside 0
    dict for {kind distance} [nearest_by_kind $x $y] {
      if {$distance > [lindex [dict get $largest $kind] 0]} {
        dict set largest $kind [list $distance [$inst getName] $x $y]
      }
      if {$distance > $reach} {
        dict incr beyond_counts $kind
        set outside 1
        if {$distance == Inf} {
          set shown none
        } else {
          set shown [format %.2f [um $distance]]
        }
        lappend beyond_lines [format "%s,%.3f,%.3f,%s,%s" [$inst getName] [um $x] [um $y] $kind $shown]
      }
    }
    incr beyond_cells $outside
  }

  # Largest reach of every kind
  puts [format "info: reach to the nearest %sspare of each kind, %d standard cells" $unused [llength $cells]]
  puts [format "info:   %-8s %6s %12s %8s  %s" kind spares "largest (um)" beyond "farthest cell"]
  set worst -1
  foreach kind $reach_kinds {
    lassign [dict get $largest $kind] distance name x y
    set spares [expr {[dict exists $unused_counts $kind] ? [dict get $unused_counts $kind] : 0}]
    if {$distance == Inf} {
      set shown "none left"
    } else {
      set shown [format %.2f [um $distance]]
    }
    puts [format "info:   %-8s %6d %12s %8d  %s" $kind $spares $shown [dict get $beyond_counts $kind] $name]
    if {$distance > $worst} {
      set worst $distance
      if {$distance == Inf} {
        set line "every cell, because no $kind spare is left"
      } else {
        set line [format "%s at (%.3f, %.3f) um, %s um from its nearest %s spare" $name [um $x] [um $y] $shown $kind]
      }
    }
  }
  if {$reach_report ne ""} {
    set handle [open $reach_report w]
    puts $handle "cell,x_um,y_um,kind,reach_um"
    foreach entry $beyond_lines {
      puts $handle $entry
    }
    close $handle
  }
  set where [expr {$reach_report eq "" ? "" : ", listed in $reach_report"}]

  # Without a used list the reach is a bound. A fix uses up the spares near
  # it, so with a list the cells now beyond reach are counted but pass.
  set article [expr {$used_list eq "" ? "a" : "an"}]
  set summary [format "%d of %d standard cells lie beyond %.1f um of %s %sspare of some kind%s, the farthest is %s" \
    $beyond_cells [llength $cells] $reach_um $article $unused $where $line]
  if {$beyond_cells == 0} {
    pass [format "every one of %d standard cells within %.1f um of %s %sspare of every kind, the farthest is %s" \
      [llength $cells] $reach_um $article $unused $line]
  } elseif {$used_list eq ""} {
    fail $summary
  } else {
    puts "info: $summary"
  }

} message]} {
  puts "FAIL: check stopped: $message"
  puts "check_spares: FAIL"
  exit 1
}

if {$failures > 0} {
  puts "check_spares: FAIL, $failures failures"
  exit 1
}
puts "check_spares: PASS"
exit 0
