# gatesyn script: gatesyn tools/synth.tcl OUT TOP LANES SDC FILES..
# LANES is "-" for a top without that parameter.
set files [lassign $argv out top lanes sdc]
file mkdir $out

# Threads
set_thread_count 4

# Slow corner, LVT and SLVT
# The first file sets the units (ps, fF). Flops come from the LVT file alone, and the fakeram goes last because its
# views are in ns and pF.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [list $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
foreach vt {LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_128x64.lib

# Cells kept out of the netlist
# DFFHQx4 has no scan twin, scan flops come in with the chains, and the fractional sizes are
# barred by the platform for the placer.
set barred {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
}
read_liberty -dont_use $barred {*}$libs
set library_list [open $out/libraries.txt w]
puts $library_list [join $libs \n]
close $library_list

# Registers as written
# Equivalence and the register-by-register proof against the RTL need every register under its own name and
# polarity, constant and duplicate ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT share
# A higher leakage price keeps SLVT to the paths that need it, under the 28 percent cap.
set leak_price 0.15
if {[info exists ::env(LEAK_PRICE)]} {
    set leak_price $::env(LEAK_PRICE)
}
set_layout_estimate -figures [list leak_price $leak_price]

# Design
# UNIT_COUNTS keeps every module, with logic still optimised across the borders, so that cells can be counted by
# unit. Such a netlist is only for counting.
if {[info exists ::env(UNIT_COUNTS)]} {
    set_keep_hierarchy -all -across
}
if {$lanes eq "-"} {
    read_rtl -top $top {*}$files
} else {
    read_rtl -top $top -parameter LANES=$lanes {*}$files
}
read_sdc -read_dir /opt/signoff $sdc

# Layout margin
# Synthesis spends all spare time on area, so it builds against twice the sign-off late derate to leave room for
# what placement and the clock tree take.
set_timing_derate -late 1.10 -cell_delay

# Ideal clocks
# The port budgets count from the mean clock arrival at the registers once the tree is built, so the tree's depth
# must not be taken from the ports here.
set_clock_latency 0 [all_clocks]

# Build
# High effort also builds at medium and keeps the better netlist, for about four times the run time.
synthesize -effort high -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_check_types > $out/design_rules.txt
write_netlist $out/$top.v

# Summary: cells, registers, macros, SLVT share
set total 0
set slvt 0
set registers 0
set macros 0
array set unit_registers {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master]} {
        incr registers
        set unit [lindex [split [get_full_name $cell] .] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        incr unit_registers($unit)
    }
    if {[string match fakeram* $master]} {
        incr macros
    }
}
set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "lanes $lanes"
puts $summary "cells $total"
puts $summary "registers $registers"
puts $summary "macros $macros"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" [expr {$total ? double($slvt) / $total : 0.0}]]
set results [open $out/results.txt]
regexp -line {^area (\S+)} [read $results] -> area
close $results
puts $summary "area_um2 $area"
puts $summary [format "ideal_setup_slack_ps %.1f" [worst_slack -max]]
foreach unit [lsort [array names unit_registers]] {
    puts $summary "registers.$unit $unit_registers($unit)"
}
close $summary
