# Fill cells and final database

source [file join [file dirname [info script]] level.tcl]
source_settings cts
source_settings route
source_settings eco
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] rc_rules.tcl]
read_db $results/eco.odb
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

# Time on the sign-off's parasitics, maximum capacitance at the slow corner and minimum at the fast one
set sdc_file $::env(FLOW_SDC)
set ::clock_tree_built 1
source [file join [file dirname [info script]] constraints.tcl]
set_propagated_clock [all_clocks]
foreach {corner factor} [list slow $rc_max_factor fast $rc_min_factor] {
  write_scaled_rules $platform_dir/rcx_patterns.rules $results/final_$corner.rules $factor
  extract_parasitics -ext_model_file $results/final_$corner.rules
  write_spef $results/final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $results/final_$corner.spef
}
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/final_timing.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format full_clock_expanded > $results/final_hold.rpt
report_clock_skew
source [file join [file dirname [info script]] summary.tcl]
write_summary final antenna_violations $antennas
