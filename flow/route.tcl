# Routing

source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $results/cts.odb
set block [ord::get_db_block]

# Time shift paths too, and port budgets against the built tree
set sdc_file $::env(FLOW_REPAIR_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]

# Route globally, then repair on routed estimates
global_route -congestion_report_file $results/route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Route in detail on Metal2 to Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $results/route_drc.rpt
check_placement

# Report timing on routed estimates
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format end

# Save routed design
write_db $results/route.odb
write_def $results/route.def
