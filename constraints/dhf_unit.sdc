# Trial synthesis of one core-clock unit alone, times in ps and loads in fF

# Core clock
create_clock -name clk -period 678 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Neighbouring units
# Unit ports face registers of the next unit, so each side keeps about a clock-to-output and a setup of the period.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3.0 [all_outputs]
set_input_delay -clock clk 100 [all_inputs -no_clocks]
set_output_delay -clock clk 100 [all_outputs]
