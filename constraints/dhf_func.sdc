# dhf functional mode, times in ps and loads in fF

# Core clock
# A faster grade of the block sets ::dhf_clk_period before it reads this file. The bounds below that follow the
# core period (scan budgets, crossings, resets, lockup latches) then follow it too.
set clk_period 678
if {[info exists ::dhf_clk_period]} {
    set clk_period $::dhf_clk_period
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Configuration clock
set cfg_clk_period 4000
create_clock -name cfg_clk -period $cfg_clk_period [get_ports cfg_clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# Scan off
if {![info exists ::env(SCAN_ENABLE_FREE)]} {
    # Shift is held off in this mode. The layout flow sets SCAN_ENABLE_FREE to keep scan_en a timed input, so that
    # the chains get hold repair there.
    set_case_analysis 0 [get_ports scan_en]
}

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

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge [at_mean_arrival cfg_clk]

# South edge, fabric router
set south_inputs [get_ports {cam_a_valid cam_a_data* cam_b_valid cam_b_data* eye_ready}]
set south_outputs [get_ports {cam_a_ready cam_b_ready eye_valid eye_data*}]
set_input_delay {*}$core_edge -max 250 $south_inputs
set_input_delay {*}$core_edge -min 0 $south_inputs
set_output_delay {*}$core_edge -max 270 $south_outputs
set_output_delay {*}$core_edge -min 0 $south_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$cfg_edge -max 1800 $register_inputs
set_input_delay {*}$cfg_edge -min 0 $register_inputs
set_output_delay {*}$cfg_edge -max 1800 $register_outputs
set_output_delay {*}$cfg_edge -min 0 $register_outputs

# Register port crossings, cfg_clk to clk
set request_sync [get_pins u_reg_port.u_req_sync.stage1*/D]
set request_fields [get_pins u_reg_port.core_fields*/D]
# The request level is sampled by the core synchronizer at any phase, so only its settling time is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_sync
# Hold is meaningless on the request level, which may change at any phase of clk.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_sync
# The request fields are held from the request level on and are captured after it has passed the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks cfg_clk] -to $request_fields
# The request fields are stable at capture, so there is no hold check.
set_false_path -hold -from [get_clocks cfg_clk] -to $request_fields

# Register port crossings, clk to cfg_clk
set acknowledge_sync [get_pins u_reg_port.u_ack_sync.stage1*/D]
set read_data [get_pins u_reg_port.reg_rdata*/D]
# The acknowledge level is sampled by the front-end synchronizer at any phase, so only its settling time is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_sync
# Hold is meaningless on the acknowledge level, which may change at any phase of cfg_clk.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
# The read data are held from the acknowledge level on and are taken after it has passed the synchronizer.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $read_data
# The read data are stable when taken, so there is no hold check.
set_false_path -hold -from [get_clocks clk] -to $read_data

# Resets
# Each reset input is asynchronous and enters a two-flop synchronizer, so only its settling time is bounded.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
# The reset inputs may change at any phase of either clock, so there is no hold check.
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# Scan pins
# Each scan input is budgeted against the clock of the flop that it drives, so that a chain that begins on cfg_clk
# flops makes no crossing at its input. Before the chains are stitched every scan input counts against clk.
set test_share 0.4
set scan_inputs_cfg {}
if {[llength [get_pins -quiet */SI]] > 0} {
    set cfg_registers [lmap cell [all_registers -clock cfg_clk -cells] {get_full_name $cell}]
    foreach port [get_ports scan_in*] {
        foreach pin [get_fanout -from $port -endpoints_only] {
            if {[get_full_name [get_cells -of_objects $pin]] in $cfg_registers} {
                lappend scan_inputs_cfg [get_full_name $port]
                break
            }
        }
    }
}
set scan_inputs_clk {}
foreach port [get_ports scan_in*] {
    if {[get_full_name $port] ni $scan_inputs_cfg} {
        lappend scan_inputs_clk [get_full_name $port]
    }
}
set_input_delay {*}$core_edge -max [expr {$test_share * $clk_period}] [get_ports [concat scan_en $scan_inputs_clk]]
set_input_delay {*}$core_edge -min 0 [get_ports [concat scan_en $scan_inputs_clk]]
if {[llength $scan_inputs_cfg] > 0} {
    # A scan input into cfg_clk flops takes the same share of the cfg_clk period.
    set_input_delay {*}$cfg_edge -max [expr {$test_share * $cfg_clk_period}] [get_ports $scan_inputs_cfg]
    set_input_delay {*}$cfg_edge -min 0 [get_ports $scan_inputs_cfg]
}
set_output_delay {*}$core_edge -max [expr {$test_share * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# Scan paths in the layout flow
if {[info exists ::env(SCAN_ENABLE_FREE)]} {
    # scan_en is budgeted against clk, and its cfg_clk loads (scan enables and clock-gate test pins) only matter in
    # shift, where one tester clock drives both ports, so the asynchronous pairing here is not a real path.
    set_false_path -from [get_ports scan_en] -to [get_clocks cfg_clk]
    # scan_en is held in the functional mode and only changes between shift and capture, which the shift mode times
    # at the tester clock's 5 ns. Timing it at 678 ps here would spend repair on a path that never switches at speed.
    set_false_path -setup -from [get_ports scan_en]
}

# Scan paths between the clocks
# Scan inputs capture only in shift, where one tester clock drives both clock ports. In the functional mode a
# chain's passage between the two clocks is an asynchronous crossing like any other, so it keeps the core period as
# its bound.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches] > 0} {
    # The lockup latch of a cfg_clk-to-clk passage launches on cfg_clk into the next clk flop's scan input.
    set_max_delay $clk_period -ignore_clock_latency -from $lockup_latches
    # That scan input may change at any phase of clk, so there is no hold check.
    set_false_path -hold -from $lockup_latches
}
