# Header ECO settings

# Registers of the change, by their RTL names: the skid register of ro_data bit 20, which takes the
# upstream word, the readout phase, and the leader bit of the core's configuration
set eco_target_register {u_readout_sequencer.skid_data[20]}
set eco_phase_registers {u_readout_sequencer.phase[0] u_readout_sequencer.phase[1] u_readout_sequencer.phase[2]}
set eco_leader_register {u_config_ring.cfg_pending[1]}

# Spare gates of the new term, near its loads, and the repeater near the leader bit
set eco_term_gates {sg13g2_nor2_1 sg13g2_and2_1 sg13g2_a21oi_1 sg13g2_inv_1}
set eco_repeater sg13g2_buf_1

# Margin around changed wires where metal fill is taken off and put back, in um
set eco_fill_margin 5.0
