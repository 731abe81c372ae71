# Hold repair at the fast corner to the release's margin, with the release's cells in place
repair_timing -hold -hold_margin $::env(GRADE_HOLD_MARGIN) -skip_pin_swap -skip_remap -skip_gate_cloning \
  -skip_last_gasp -verbose
