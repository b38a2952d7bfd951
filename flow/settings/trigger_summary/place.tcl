# Placement settings of trigger_summary

# Keep the channels between SRAM rows for the SRAMs' pins
# At 50%, the middle column's channel filled with unrelated logic, and 872 nets had to leave it across 818 tracks.
set channel_density 20
