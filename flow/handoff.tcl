# Hand-off timing views of one corner

set flow_dir [file dirname [info script]]
source [file join $flow_dir settings common.tcl]
set_thread_count $thread_count
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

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
source [file join $flow_dir settings eco.tcl]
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

# Read the functional constraints without port drivers, against the built tree
# A driving cell on clk would add its delay to every arc of the model.
set sdc_file $::env(HANDOFF_SDC)
set ::clock_tree_built 1
source [file join $flow_dir constraints.tcl]
set_propagated_clock [all_clocks]

# Extract the routed wires with this corner's rules, write the parasitics and time on them
set corner_rules $::env(HANDOFF_WORK)/${corner}.rules
write_scaled_rules $extraction_rules $corner_rules [dict get $rc_corner_factors $corner]
puts "handoff: extraction capacitance scaled by [dict get $rc_corner_factors $corner] for $corner"
extract_parasitics -ext_model_file $corner_rules
write_spef $views/${design}_$corner.spef
puts "handoff: wrote $views/${design}_$corner.spef"
read_spef $views/${design}_$corner.spef

# Report the corner's slack on the extracted wires
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Write the timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "handoff: wrote $views/${design}_$corner.lib"
