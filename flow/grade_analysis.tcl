# Timing of a routed layout at one mode and corner, for the speed grade's analysis

foreach name {ODB LIBERTY_FILES SPEF SDC MODE CORNER PERIOD_PS REPORT_DIR TIMER_TCL THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 980 "The environment variable $name is not set"
  }
}
foreach path [list $::env(ODB) $::env(SPEF) $::env(TIMER_TCL) {*}$::env(SDC) {*}$::env(LIBERTY_FILES)] {
  if {![file isfile $path] || ![file readable $path]} {
    utl::error FLW 981 "Cannot read $path"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set tag ${mode}_$corner
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Libraries, layout, parasitics and constraints
foreach library $::env(LIBERTY_FILES) {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::dhf_clk_period $::env(PERIOD_PS)
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $::env(TIMER_TCL)

# The core clock as read
if {$mode eq "func"} {
  set period [get_property [get_clocks clk] period]
  if {abs($period - $::env(PERIOD_PS)) > 0.01} {
    utl::error FLW 982 "The core clock reads $period ps, not $::env(PERIOD_PS)"
  }
}

# Times in ps, whatever the libraries' unit
set ::ps_per_unit [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc ps {value} {
  return [format %.2f [expr {$value * $::ps_per_unit}]]
}

# Vt and size of a standard cell from its master's name
proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return [dict get {SL SLVT L LVT R RVT} $flavour]
  }
  return other
}

proc size_of {master} {
  if {[regexp {x(\d+(p\d+)?)_ASAP7} $master -> size]} {
    return x$size
  }
  return other
}

# Unit of a pin: the top-level instance, or the port's name family
proc unit_of {pin_name} {
  if {[regexp {^([^./]+)[./]} $pin_name -> top]} {
    return $top
  }
  regsub {\[.*} $pin_name {} port
  regsub {\d+$} $port {} port
  return port:$port
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_full_name $clock]
}

# Summary
set summary [open $report_dir/$tag.summary w]
foreach side {max min} check {setup hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  puts $summary [format "%-5s wns %9s ps  tns %11s ps  failing endpoints %d" $check [format %.2f $worst] [format %.2f $tns] \
    [llength $failing]]
}
close $summary

# SRAM reads and writes
set srams [get_cells -quiet *.u_ram]
if {[llength $srams] != 16} {
  utl::error FLW 985 "[llength $srams] SRAMs found, not 16"
}
set sram_file [open $report_dir/$tag.sram.tsv w]
puts $sram_file "paths\tcheck\tworst_ps"
foreach label {reads writes} direction {-from -to} {
  foreach side {max min} check {setup hold} {
    set paths [find_timing_paths -path_delay $side $direction $srams -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      utl::error FLW 986 "No $check path $direction the SRAMs"
    }
    puts $sram_file "$label\t$check\t[ps [get_property [lindex $paths 0] slack]]"
  }
}
close $sram_file

# Every endpoint's worst setup and hold slack, with the start of its worst path
foreach side {max min} check {setup hold} {
  set all [open $report_dir/$tag.${check}_all.tsv w]
  puts $all "slack_ps\tstartpoint\tendpoint"
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint] {
    puts $all [join [list [ps [get_property $path_end slack]] [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]] \t]
  }
  close $all
}

# The 2,000 worst setup endpoints, each with its path's cells
set ends [open $report_dir/$tag.setup_ends.tsv w]
puts $ends "slack_ps\tstartpoint\tendpoint\tstart_unit\tend_unit\tlaunch\tcapture\tcells"
set failing_cells {}
set failing_ends {}
set limit [expr {[info exists ::env(LIMIT_PS)] && $::env(LIMIT_PS) ne "" ? $::env(LIMIT_PS) : 0}]
set path_ends [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    if {[get_property $pin direction] ne "output"} continue
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    lappend cells "[get_full_name $inst]:$master"
    if {[ps $slack] < $limit} {
      dict set failing_cells [get_full_name $inst] $master
    }
  }
  if {[ps $slack] < $limit} {
    lappend failing_ends $end
  }
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  puts $ends [join [list [ps $slack] $start $end [unit_of $start] [unit_of $end] $launch $capture [join $cells ,]] \t]
}
close $ends

# Cells on failing setup paths by Vt and size
if {[dict size $failing_cells] > 0} {
  set cells_file [open $report_dir/$tag.failing_cells.tsv w]
  puts $cells_file "cell\tmaster\tvt\tsize"
  dict for {name master} $failing_cells {
    puts $cells_file "$name\t$master\t[vt_of $master]\t[size_of $master]"
  }
  close $cells_file
}

if {[llength $failing_ends] > 0} {
  set ends_file [open $report_dir/$tag.failing_ends.tsv w]
  puts $ends_file "endpoint"
  foreach end $failing_ends {
    puts $ends_file $end
  }
  close $ends_file
}

# Hold at the endpoints that another run found failing setup
if {[info exists ::env(ENDS)] && $::env(ENDS) ne ""} {
  set margins [open $report_dir/$tag.hold_ends.tsv w]
  puts $margins "endpoint\thold_slack_ps"
  set source [open $::env(ENDS)]
  gets $source
  while {[gets $source end] >= 0} {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} {
      set pin [get_ports -quiet $end]
    }
    if {$pin eq ""} {
      utl::error FLW 984 "No pin or port $end"
    }
    set slack [get_property $pin slack_min]
    puts $margins "$end\t[expr {$slack eq "" || $slack eq "INF" ? "unconstrained" : [ps $slack]}]"
  }
  close $source
  close $margins
}

# Hold margin of the cells that another run found on failing setup paths
if {[info exists ::env(CELLS)] && $::env(CELLS) ne ""} {
  set margins [open $report_dir/$tag.hold_margin.tsv w]
  puts $margins "cell\tmaster\thold_slack_ps"
  set source [open $::env(CELLS)]
  gets $source
  while {[gets $source line] >= 0} {
    lassign [split $line \t] name master
    set worst ""
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin direction] ne "output"} continue
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack eq "INF"} continue
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts $margins "$name\t$master\t[expr {$worst eq "" ? "unconstrained" : [ps $worst]}]"
  }
  close $source
  close $margins
}
utl::info FLW 983 "Analysis of $tag written to $report_dir"
