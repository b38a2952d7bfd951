# Common settings

# Design and kit
set design trigger_summary
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set thread_count 4
if {[info exists ::env(NUM_CORES)]} {
  set thread_count $::env(NUM_CORES)
}

# Views
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set cell_libs [dict create \
  slow $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set sram_lib_corners [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

# Routing layers, Metal1 for rails and cell pins
set routing_layers Metal2-Metal5
set clock_layers Metal2-Metal5
