# dhf scan shift mode, times in ps and loads in fF

# Tester clock on both clock ports
set scan_period 5000
create_clock -name scan_clk -period $scan_period [get_ports {clk cfg_clk}]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift on
# Every scan flop takes its scan input and every clock gate is forced open in this mode.
set_case_analysis 1 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_load 3.0 [all_inputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram has a typical view only, so its own arcs get twice the derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Every port against the tester clock
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set test_share 0.4
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -max [expr {$test_share * $scan_period}] $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max [expr {$test_share * $scan_period}] [all_outputs]
set_output_delay {*}$scan_edge -min 0 [all_outputs]
