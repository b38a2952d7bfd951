# Placement settings of trigger_summary_compact's three-column candidate, over the level's own

# Keep the read select of the banks behind the first SRAM row in the channel south of that row, so that two
# nets a bit cross north through the column gaps instead of each bank's read bus
set south_select_banks {bank1 bank2 bank3 bank4 bank5 bank6 bank7 bank8 bank9}
