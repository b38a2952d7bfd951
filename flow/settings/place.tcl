# Placement and scan chain settings

# Place
set place_density 0.75
set setup_target -0.42
# Most of a channel between facing SRAM rows that logic may fill, in percent
set channel_density 50
# Banks whose read select is kept in a region over the northernmost channel between SRAM rows; empty for none
set south_select_banks {}

# Scan chains
set chain_count_core 8
set chain_count_ring 1
