# Floorplan settings

# Outline
set utilization 0.53
set aspect_ratio 1.6
set core_margin 20.0
# Core pinned at RTL freeze, {width height} in um; empty follows synthesis
set core_size_pinned {2932.800 1833.300}
set site_name CoreSite

# SRAM field: columns from west to east (west, middle, east, or west_inner or east_inner beside an outer
# column at side_gap), rows as back-to-back pairs from south to north, channels at channel_min or, with
# spread_channels, sharing the height that the pairs leave
set field_columns {west middle east}
set side_gap 0.0
set spread_channels 0
set channel_min 80.0
set macro_halo 4.0
# Lift an SRAM off a back-to-back neighbour of another size, whose Metal4 supply pins would short to its own
set unlike_macro_gap 1.0
# One row between the SRAMs of a back-to-back pair, since abutted ones break Metal2 spacing (M2.b) and the
# well spacing between their NWells (NW.b1) across the shared edge
set pair_gap 3.78
set field_rows {
  {D R0 {bank7 bank8 bank9}}
  {C MX {bank4 bank5 bank6}}
  {B R0 {bank1 bank2 bank3}}
  {A MX {bank0 jet gamma}}
}

# Pins
set north_layer Metal2
set west_layer Metal3
set west_patterns {trg_* l1_* clk rst_n scan_en scan_mode scan_in* scan_out* ring_*}
set west_pitch 12.0

# Scan flop swap
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
# Clock gates, whose scan enable SCE must follow scan_en
set scan_clock_gates {sg13g2_slgcp_1}
