# Shift mode beside the functional one
# In shift one tester clock drives both clock ports, so the register-port crossings and the reset synchronizers
# become timed paths between two trees that share no clock path. Repair then sees both modes and pads hold in each.
# Naming the first mode takes over the default one and drops its constraints, so the functional SDC is read again.
set_mode func
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode func
