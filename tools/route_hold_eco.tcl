# Hold repair on the routed block, on extracted wires

# Sign-off counts each input budget from a register that it picks on its own
# extracted clock tree. At FF a few camera inputs then came out 1 ps short of
# hold, where the flow's estimate at global route left them 10 ps. The block
# is extracted, the constraints are read again so that their reference
# registers follow the extracted tree, and hold is repaired to the flow's
# margin with the routes made again where cells changed.
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]

report_worst_slack -min -digits 2
repair_routed_timing -skip_design -rounds 2 -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::all_args
report_worst_slack -min -digits 2
report_worst_slack -max -digits 2
