# Placement and scan chain settings

# Place
set place_density 0.75
set setup_target -0.42
# Most of a channel between facing SRAM rows that logic may fill, in percent
set channel_density 50
# Banks whose read select is kept in a region over the northernmost channel between SRAM rows; empty for none
set south_select_banks {}
# Name stems of the frame store's bank registers that stay at their SRAM's pin edge; empty for none
set bank_registers {}
# Largest distance in um between a register and the middle of its clock gate's group after global placement;
# empty for no limit
set gate_group_reach {}
set gate_group_size 16

# Scan chains
# Remove the synthesized placeholder buffers of the scan outputs, whose nets keep the ports' names
# Repair once joined constant loads to such a buffer's net, named after its port, and the sign-off's
# comparison then took those loads as driven by the port.
set drop_scan_placeholders 1
set chain_count_core 8
set chain_count_ring 1
