# Hand-off timing views of one corner and mode

set flow_dir [file dirname [info script]]
source [file join $flow_dir level.tcl]
source_settings common
set_thread_count $thread_count
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

# Corner views
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one.
set cell_corner_libs [dict create \
  slow_1p08V_125C $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  typ_1p20V_25C $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  fast_1p32V_m40C $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_corners [dict create slow_1p08V_125C slow_1p08V_125C typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m55C]
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# Capacitance of each corner's extraction over the rules' nominal, as sign-off scales it: maximum at the
# slow corner, minimum at the fast one, nominal at the typical one
source [file join $flow_dir level.tcl]
source_settings eco
source [file join $flow_dir rc_rules.tcl]
set rc_corner_factors [dict create slow_1p08V_125C $rc_max_factor typ_1p20V_25C 1.0 fast_1p32V_m40C $rc_min_factor]

# Read kit views of this corner alone
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
read_liberty [dict get $cell_corner_libs $corner]
foreach master $sram_masters {
  read_liberty $sram_dir/lib/${master}_[dict get $sram_corners $corner].lib
}

# Read the routed design with the netlist's names
read_def $::env(HANDOFF_WORK)/$design.named.def

# Read the mode's constraints without port drivers, against the built tree
# A driving cell on clk would add its delay to every arc of the model.
set sdc_file $::env(HANDOFF_SDC)
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
set_propagated_clock [all_clocks]

# Extract the routed wires with this corner's rules and write the parasitics, in the functional session
# The shift session reads them back, so that both modes time the same extraction.
set spef_file $views/${design}_$corner.spef
if {$mode eq "func"} {
  set corner_rules $::env(HANDOFF_WORK)/${corner}.rules
  write_scaled_rules $extraction_rules $corner_rules [dict get $rc_corner_factors $corner]
  puts "handoff: extraction capacitance scaled by [dict get $rc_corner_factors $corner] for $corner"
  extract_parasitics -ext_model_file $corner_rules
  write_spef $spef_file
  puts "handoff: wrote $spef_file"
}
read_spef $spef_file

# Report the corner's slack in this mode on the extracted wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $views/${design}_${mode}_$corner.lib
puts "handoff: wrote $views/${design}_${mode}_$corner.lib"
