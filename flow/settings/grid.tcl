# Grid and spare settings

# Grid
set rail_width 0.44
set metal5_width 2.2
set metal5_pitch 22.48
set topmetal1_width 2.2
set topmetal1_pitch 75.6
set topmetal2_width 2.2
set topmetal2_pitch 75.6
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 2.0
set taps_per_edge 3

# Spares
set spare_pitch 150.0
set spare_reach 125.0
# Narrowest column gap that gets spare groups of its own
set spare_gap_min 40.0
set spare_flop sg13g2_sdfrbpq_1
set spare_gates {
  sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1
  sg13g2_inv_2 sg13g2_buf_1 sg13g2_and2_1 sg13g2_a21oi_1
}
set spare_tie_low sg13g2_tielo
set spare_clock_gate sg13g2_slgcp_1
