# ECO and final timing settings

# Sign-off's capacitance over the extraction rules' nominal, at the slow and fast corners
set rc_max_factor 1.12
set rc_min_factor 0.88

# Setup margin of the ECO on the sign-off's parasitics
set eco_setup_margin 0.05

# Buffer for ports whose nets reach logic
set port_buffer_cell sg13g2_buf_4
