# Latest arrival of a scan_en change at every scan enable of the routed layout, slow corner

set report [open $::env(REPORT) w]

proc say {line} {
  puts $line
  puts $::report $line
}

proc stop {message} {
  say "FAIL: $message"
  close $::report
  exit 1
}

if {[catch {

  # Layout and slow-corner libraries
  foreach lef $::env(LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LIBS) {
    read_liberty $lib
  }
  read_def $::env(DEF)
  set_cmd_units -time ns

  # Parasitics
  if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    say "parasitics: $::env(PARASITICS), $::env(SPEF)"
  } else {
    source $::env(RC_TCL)
    estimate_parasitics -placement
    say "parasitics: estimate from placement with the platform's layer RC, no SPEF matches this layout"
  }

  # scan_en free, switching at 0 ns with no clock
  # The port driver and the derates are those of the mode constraints, so the arrival reads like a sign-off one.
  set scan_en [get_ports scan_en]
  if {[llength $scan_en] != 1} {
    stop "the layout has no port scan_en"
  }
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_en
  set_input_delay 0 $scan_en
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay

  # Used spare flops of a metal-only fix, which are timed as chain flops
  # A kind is the master's function in lower case (sdfh for SDFHx1).
  set used_flops {}
  set listed 0
  if {[info exists ::env(USED_SPARES)] && [string trim $::env(USED_SPARES)] ne ""} {
    set path [string trim $::env(USED_SPARES)]
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set header 0
    set wrong {}
    foreach line $lines {
      set line [string trim $line]
      if {$line eq "" || [string index $line 0] eq "#"} continue
      if {!$header} {
        if {$line ne "instance,kind,use"} {
          stop "$path does not begin with the columns instance,kind,use"
        }
        set header 1
        continue
      }
      if {![regexp {^([^,\s]+),([^,\s]+),([^,\s]+)$} $line -> name kind use]} {
        stop "unreadable line in $path: $line"
      }
      incr listed
      set cell [get_cells -quiet $name]
      if {[llength $cell] != 1} {
        lappend wrong "$name is not in the layout"
        continue
      }
      set master [get_property $cell ref_name]
      if {![regexp {^spare_c[0-9]+_[a-z]} $name]} {
        lappend wrong "$name is not a spare cell ($master)"
      } elseif {![string match -nocase "${kind}x*" $master]} {
        lappend wrong "$name is listed as $kind, but it is $master"
      } elseif {($use eq "scan_flop") != [string match "SDF*" $master]} {
        lappend wrong "$name ($master) is listed for use $use, which does not fit it"
      } elseif {$use eq "scan_flop"} {
        dict set used_flops $name 1
      }
    }
    if {$listed == 0} {
      stop "$path lists no spare"
    }
    if {[llength $wrong] > 0} {
      stop "[llength $wrong] entries of $path are wrong: [join [lrange $wrong 0 4] {; }]"
    }
  }

  # Scan enables in the netlist
  # Spare flops are told by their name (spare_*). An unused one's SE must be
  # tied, so scan_en never reaches it and it is left out of the arrivals.
  set flops {}
  set spares {}
  foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
    set name [get_full_name $cell]
    if {[string match "spare_*" $name] && ![dict exists $used_flops $name]} {
      lappend spares $cell
    } else {
      lappend flops $cell
    }
  }
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  say "scan flops in the netlist: [llength $flops]"
  say "clock gates in the netlist: [llength $gates]"
  say "spare flops left out: [llength $spares]"
  say "used spare flops timed as scan flops: [dict size $used_flops][expr {$listed ? " of $listed used spares listed" : ", no used list"}]"
  if {[llength $flops] == 0 || [llength $gates] == 0} {
    stop "no scan flop or no clock gate in [file tail $::env(DEF)]"
  }
  set expected {}
  foreach cell [concat $flops $gates] {
    dict set expected "[get_full_name $cell]/SE" [expr {[lsearch -exact $gates $cell] >= 0 ? "gate" : "flop"}]
  }

  # Spare SE pins on tie cells
  set untied {}
  foreach cell $spares {
    set tied 0
    set net [get_nets -quiet -of_objects [get_pins -quiet "[get_full_name $cell]/SE"]]
    if {[llength $net] == 1} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match "TIE*" [get_property [get_cells -of_objects $driver] ref_name]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      lappend untied "[get_full_name $cell]/SE"
    }
  }
  if {[llength $untied] > 0} {
    stop "[llength $untied] spare SE pins are not on a tie cell's net, such as [lrange $untied 0 4]"
  }

  # Pins that scan_en reaches
  set reached {}
  set others {}
  foreach pin [get_fanout -from $scan_en -endpoints_only] {
    set name [get_full_name $pin]
    if {[dict exists $expected $name]} {
      dict set reached $name 1
    } else {
      lappend others $name
    }
  }
  say "SE pins reached from scan_en: [dict size $reached] of [dict size $expected]"
  if {[llength $others] > 0} {
    say "info: scan_en also reaches [llength $others] other endpoints, such as [lrange $others 0 4]"
  }
  set missing [lmap name [dict keys $expected] {expr {[dict exists $reached $name] ? [continue] : $name}}]
  if {[llength $missing] > 0} {
    stop "scan_en does not reach [llength $missing] SE pins, such as [lrange $missing 0 4]"
  }

  # Every net of the tree carries extracted parasitics
  if {$::env(SPEF) ne ""} {
    set tree_drivers [list scan_en]
    set pending [get_nets -of_objects [get_pins [dict keys $reached]]]
    set seen {}
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [get_full_name $net]]} continue
      dict set seen [get_full_name $net] 1
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend tree_drivers [get_full_name $driver]
        set inputs [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        if {[llength $inputs] == 1} {
          lappend pending {*}[get_nets -quiet -of_objects $inputs]
        } else {
          say "info: scan_en passes [get_full_name $driver], a cell of [llength $inputs] inputs, which ends the annotation walk"
        }
      }
    }
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set unannotated [lmap line [split $annotation \n] {string trim $line}]
    set bare [lmap driver $tree_drivers {expr {$driver in $unannotated ? $driver : [continue]}}]
    if {[llength $bare] > 0} {
      stop "the SPEF leaves [llength $bare] nets of the scan_en tree without parasitics, such as [lrange $bare 0 4]"
    }
    say "scan_en tree: [llength $tree_drivers] driven nets, all annotated"
  }

  # Latest and earliest arrival at each kind of pin
  set latest [dict create flop {0 ""} gate {0 ""}]
  set used_arrivals {}
  set earliest ""
  dict for {name kind} $expected {
    set pin [get_pins $name]
    set late {}
    foreach property {arrival_max_rise arrival_max_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6} {
        lappend late $value
      }
    }
    if {[llength $late] == 0} {
      stop "no arrival at $name"
    }
    set late [tcl::mathfunc::max {*}$late]
    if {[dict exists $used_flops [file dirname $name]]} {
      lappend used_arrivals [format "%.3f ns at %s" $late $name]
    }
    if {$late > [lindex [dict get $latest $kind] 0]} {
      dict set latest $kind [list $late $name]
    }
    foreach property {arrival_min_rise arrival_min_fall} {
      set value [get_property $pin $property]
      if {[string is double -strict $value] && abs($value) < 1e6
          && ($earliest eq "" || $value < [lindex $earliest 0])} {
        set earliest [list $value $name]
      }
    }
  }
  lassign [dict get $latest flop] flop_arrival flop_pin
  lassign [dict get $latest gate] gate_arrival gate_pin
  say [format "latest at a scan flop: %.3f ns at %s" $flop_arrival $flop_pin]
  say [format "latest at a clock gate: %.3f ns at %s" $gate_arrival $gate_pin]
  say [format "earliest at any SE pin: %.3f ns at %s" {*}$earliest]
  foreach arrival $used_arrivals {
    say "latest at a used spare flop: $arrival"
  }

  # The worst pin's path, which must agree with the arrival above
  set worst_pin [expr {$flop_arrival >= $gate_arrival ? $flop_pin : $gate_pin}]
  set worst [expr {max($flop_arrival, $gate_arrival)}]
  set paths [find_timing_paths -from $scan_en -to [get_pins $worst_pin] -unconstrained -path_delay max]
  if {[llength $paths] != 1} {
    stop "no path from scan_en to $worst_pin"
  }
  set end [lindex [get_property [lindex $paths 0] points] end]
  if {abs([get_property $end arrival] - $worst) > 0.001} {
    stop "the path to $worst_pin arrives at [get_property $end arrival] ns, not $worst ns"
  }
  report_checks -from $scan_en -to [get_pins $worst_pin] -unconstrained -path_delay max \
    -fields {slew cap fanout} -digits 3
  report_checks -from $scan_en -to [get_pins $gate_pin] -unconstrained -path_delay max \
    -fields {slew cap fanout} -digits 3

  # Against one shift cycle
  set cycle $::env(SHIFT_PERIOD_NS)
  say [format "shift cycle: %.3f ns, latest arrival %.3f ns, %.3f ns to spare" $cycle $worst [expr {$cycle - $worst}]]
  if {$worst > $cycle} {
    stop [format "scan_en settles %.3f ns after it changes, longer than a shift cycle of %.3f ns" $worst $cycle]
  }

} message]} {
  stop "check stopped: $message"
}

say "scan_en_timing: PASS"
close $report
exit 0
