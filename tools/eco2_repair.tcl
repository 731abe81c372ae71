# Timing repair of ECO 2 on the routed block, on extracted wires, in both modes

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

puts "ECO 2 timing before repair"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco2_setup_ends_before.rpt
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4

repair_routed_timing -rounds 3 -hold_margin $::env(ROUTE_HOLD_MARGIN) -setup_margin $::env(ECO_ROUTE_SETUP_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -route_args $::route_args

puts "ECO 2 timing after repair"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_tns -digits 4
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco2_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/eco2_hold_ends.rpt
report_checks -path_delay max -digits 4 > $::env(REPORTS_DIR)/eco2_setup_path.rpt
