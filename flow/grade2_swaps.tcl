# Choice of LVT to SLVT swaps on release 1.4's routed layout at the grade's period, functional mode at SS

source [file join [file dirname [info script]] grade2_cells.tcl]
foreach name {SETUP_MARGIN_PS ROUNDS CHOICE STUCK DONT_USE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 2020 "The environment variable $name is not set"
  }
}
grade2_load_timing
set margin [expr {$::env(SETUP_MARGIN_PS) / $::ps_per_unit}]

# Cells that a hold run of an earlier pass took back
set barred {}
if {[info exists ::env(BARRED)] && $::env(BARRED) ne "" && [file exists $::env(BARRED)]} {
  set handle [open $::env(BARRED)]
  while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
      dict set barred [lindex $line 0] 1
    }
  }
  close $handle
}

proc report_setup {label} {
  set failing [llength [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  utl::info FLW 2021 [format "%s: setup WNS %.2f ps, TNS %.2f ps, %d failing endpoints" $label $worst $tns $failing]
}
report_setup "Release 1.4 at $::env(PERIOD_PS) ps"
utl::info FLW 2022 "[dict size $barred] cells barred by hold"

# Rounds
# Each round takes the endpoints under the margin, worst first, and on each path swaps the LVT gate of largest delay
# that no earlier path of the round took. A path that shares its gates with a worse one then waits for the next
# round, when its slack is read again.
proc candidate {path_end taken barred} {
  set best ""
  foreach step [grade2_path_steps $path_end] {
    lassign $step kind name master delay
    if {$kind ne "cell" || [grade2_vt $master] ne "L"} continue
    if {[dict exists $taken $name] || [dict exists $barred $name]} continue
    if {[grade2_twin $master SL] eq ""} continue
    if {[grade2_kept [[ord::get_db_block] findInst $name]] ne ""} continue
    if {$best eq "" || $delay > [lindex $best 1]} {
      set best [list $name $delay $master]
    }
  }
  return $best
}

set chosen {}
set choice [open $::env(CHOICE).new w]
puts $choice [join {instance from to startpoint endpoint round gate_ps slack_ps} \t]
for {set round 1} {$round <= $::env(ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  if {[llength $ends] == 0} {
    break
  }
  set taken {}
  set stuck 0
  foreach path_end $ends {
    set best [candidate $path_end $taken $barred]
    if {$best eq ""} {
      incr stuck
      continue
    }
    lassign $best name delay from
    set to [grade2_twin $from SL]
    dict set taken $name 1
    dict set chosen $name [list $from $to]
    replace_cell [get_cells $name] $to
    puts $choice [join [list $name $from $to [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $round [format %.2f $delay] \
      [grade2_ps [get_property $path_end slack]]] \t]
  }
  utl::info FLW 2023 "Round $round: [llength $ends] endpoints under the margin, [dict size $taken] swaps, $stuck paths with no LVT gate to take"
  if {[dict size $taken] == 0} {
    break
  }
}
close $choice
file rename -force $::env(CHOICE).new $::env(CHOICE)
utl::info FLW 2024 "[dict size $chosen] gates swapped from LVT to SLVT"
report_setup "After the swaps"

# Endpoints that the swaps leave under the margin, with what their paths hold
set stuck [open $::env(STUCK) w]
puts $stuck [join {endpoint startpoint slack_ps cells lvt_kept slvt cell_ps wire_ps kept} \t]
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin] {
  set cells 0
  set slvt 0
  set lvt_kept {}
  set cell_ps 0.0
  set wire_ps 0.0
  foreach step [grade2_path_steps $path_end] {
    lassign $step kind name master delay
    if {$kind eq "wire"} {
      set wire_ps [expr {$wire_ps + $delay}]
      continue
    }
    incr cells
    set cell_ps [expr {$cell_ps + $delay}]
    switch [grade2_vt $master] {
      SL { incr slvt }
      L {
        set reason [grade2_kept [[ord::get_db_block] findInst $name]]
        if {$reason eq "" && [grade2_twin $master SL] eq ""} {
          set reason "no twin"
        }
        if {$reason eq "" && [dict exists $barred $name]} {
          set reason hold
        }
        lappend lvt_kept "$name:$master:$reason"
      }
    }
  }
  puts $stuck [join [list [get_full_name [get_property $path_end endpoint]] \
    [get_full_name [get_property $path_end startpoint]] [grade2_ps [get_property $path_end slack]] $cells \
    [llength $lvt_kept] $slvt [format %.2f $cell_ps] [format %.2f $wire_ps] [join $lvt_kept ,]] \t]
}
close $stuck
