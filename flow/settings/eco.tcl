# ECO and final timing settings

# Sign-off's capacitance over the extraction rules' nominal, at the slow and fast corners
set rc_max_factor 1.12
set rc_min_factor 0.88

# Setup margin of the ECO on the sign-off's parasitics
set eco_setup_margin 0.05

# Buffer for ports whose nets reach logic
set port_buffer_cell sg13g2_buf_4

# SRAM outputs: the views' capacitance limit in pF, the share of it at which the ECO buffers an output's net,
# and the buffer
set sram_output_load_limit 0.064
set sram_output_load_share 0.85
set sram_output_buffer sg13g2_buf_4
