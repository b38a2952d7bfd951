# Clock tree and timing repair

source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $results/stitched.odb
set block [ord::get_db_block]

# Time shift paths too, so that hold repair reaches the chains
set sdc_file $::env(FLOW_REPAIR_SDC)
source [file join [file dirname [info script]] constraints.tcl]

# Build trees at the cells' fanout limit, skew bounded
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Reread constraints so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Repair setup, then hold with margin for the SRAM inputs
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
check_constraints $results/cts_check_setup.rpt

# Report setup, hold and skew
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_skew
report_checks -path_delay max -group_path_count 10 -sort_by_slack > $results/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $results/cts_hold.rpt
report_design_area

# Save clock tree
write_db $results/cts.odb
write_def $results/cts.def
