# Routing and finishing settings

# Antenna repair
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Repair on global routes: slew cap, slew and load margin in percent, setup margin
set repair_max_slew 0.6
set repair_margin 20
set global_setup_margin 0.2

# Setup margin of the repair on extracted wires, for the sign-off's maximum RC
set routed_setup_margin 0.1

# Decap share of standard-cell area in each window of rows
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set decap_share 0.06
# Half the specification's 100 um window, so that every 100 um window holds a whole one
set decap_window 50.0

# Plain fill cells only, since decap cells placed after routing break Metal1 spacing
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
