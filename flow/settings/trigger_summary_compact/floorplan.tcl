# Floorplan settings of trigger_summary_compact, over the common ones

# Outline: 1.6:1 core pinned at 2564.16 x 1602.72 um (5,342 sites, 424 rows), die 2604.48 x 1648.08 um
set utilization 0.70
set core_size_pinned {2564.160 1602.720}

# SRAM field: two columns against the east edge, three pairs of rows over the full height, and the logic in a
# strip of about 895 um to the west beside the west pins
# The gap between the columns is the field's only way north and south below Metal5, and the buffer trees of
# the address and write nets that reach banks in several channels cross there, so it is 100 um wide.
set field_columns {east_inner east}
set side_gap 100.0
set spread_channels 1
set field_rows {
  {F R0 {bank8 bank9}}
  {E MX {bank6 bank7}}
  {D R0 {bank4 bank5}}
  {C MX {bank2 bank3}}
  {B R0 {bank0 bank1}}
  {A MX {gamma jet}}
}
