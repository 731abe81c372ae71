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

  # Spares, placed cells and standard cells
  set clusters {}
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
  }
  listed_total cell "spare cells break the names or masters of the plan"
  if {[dict size $clusters] == 0} {
    error "no spare cluster in $::env(DEF)"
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
  if {![dict exists $listed pin]} {
    pass "every spare input on its cluster's tie net, every spare output open"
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

  # Reach: Manhattan distance from every standard cell to the nearest spare of
  # each kind. A cell whose nearest cluster holds every kind within reach needs
  # no search over the other clusters.
  if {[llength $cells] == 0} {
    error "no standard cell in $::env(DEF)"
  }
  set reach [expr {$reach_um * $dbu}]
  set by_kind {}
  set spread {}
  foreach entry $centres {
    lassign $entry index cx cy
    set largest 0
    foreach member [dict get $clusters $index] {
      lassign $member inst kind
      lassign [centre $inst] x y
      dict lappend by_kind $kind [list $x $y]
      set largest [expr {max($largest, abs($x - $cx) + abs($y - $cy))}]
    }
    dict set spread $index $largest
  }
  set worst -1
  set beyond 0
  set searched 0
  foreach inst $cells {
    lassign [centre $inst] x y
    set nearest ""
    foreach entry $centres {
      lassign $entry index cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set nearest_index $index
      }
    }
    set bound [expr {$nearest + [dict get $spread $nearest_index]}]
    set farthest $bound
    set farthest_kind "any"
    if {$bound > $reach} {
      incr searched
      set farthest 0
      dict for {kind places} $by_kind {
        set best ""
        foreach place $places {
          set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
          if {$best eq "" || $distance < $best} {
            set best $distance
          }
        }
        if {$best > $farthest} {
          set farthest $best
          set farthest_kind $kind
        }
      }
    }
    if {$farthest > $reach} {
      incr beyond
    }
    if {$farthest > $worst} {
      set worst $farthest
      set worst_cell [list [$inst getName] $x $y $farthest_kind $nearest_index]
    }
  }
  lassign $worst_cell name x y kind index
  if {$kind eq "any"} {
    set line [format "%s at (%.3f, %.3f) um, at most %.2f um from every spare of cluster %d" \
      $name [um $x] [um $y] [um $worst] $index]
  } else {
    set line [format "%s at (%.3f, %.3f) um, %.2f um from its nearest %s spare" $name [um $x] [um $y] [um $worst] $kind]
  }
  puts [format "info: %d cells searched kind by kind, the others reach every kind in their nearest cluster" $searched]
  if {$beyond == 0} {
    pass [format "every one of %d standard cells within %.1f um of a spare of every kind, the farthest is %s" \
      [llength $cells] $reach_um $line]
  } else {
    fail [format "%d of %d standard cells lie beyond %.1f um of a spare of some kind, the farthest is %s" \
      $beyond [llength $cells] $reach_um $line]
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
