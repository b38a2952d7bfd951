# Fill cells and final database

source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] common.tcl]
read_db $results/route.odb
set block [ord::get_db_block]

# Fill the remaining gaps with plain fill cells
filler_placement -prefix FILLER_ $fill_cells
global_connect
check_placement

# Check supply and wiring
foreach rail {VDD VSS} {
  check_power_grid -net $rail
}
set antennas [check_antennas -report_file $results/final_antenna.rpt]
puts "Antenna violations: $antennas"

# Save final database before extraction
write_db $results/final.odb
write_def $results/$design.final.def
write_verilog $results/$design.final.v

# Time on extracted wires at both corners, port budgets against the built tree
set sdc_file $::env(FLOW_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/final_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/final_hold.rpt
report_clock_skew
source [file join [file dirname [info script]] summary.tcl]
write_summary final antenna_violations $antennas
