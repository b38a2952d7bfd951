# Floorplan settings of trigger_summary_compact's three-column candidate, over the level's own

# SRAM field: three columns with 105.36 um gaps, two pairs of rows at the south edge, logic band north of them
set field_columns {west middle east}
set side_gap 0.0
set spread_channels 0
set field_rows {
  {D R0 {bank7 bank8 bank9}}
  {C MX {bank4 bank5 bank6}}
  {B R0 {bank1 bank2 bank3}}
  {A MX {bank0 jet gamma}}
}
