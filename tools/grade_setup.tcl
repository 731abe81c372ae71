# Setup repair of what the Vt swaps left, on extracted wires. Only sizes and buffers: no pin swaps, rebuilt cones,
# cloned gates or changes to the clock tree.
repair_timing -setup -setup_margin $::env(GRADE_SETUP_MARGIN) -skip_pin_swap -skip_remap -skip_gate_cloning \
  -skip_last_gasp -verbose
