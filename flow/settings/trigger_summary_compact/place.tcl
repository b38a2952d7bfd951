# Placement settings of trigger_summary_compact, over the common ones

# Keep each bank's control registers at its SRAM, since their clock gates' nets would otherwise cross the field
set bank_registers {u_frame_store.bank_address u_frame_store.bank_enable u_frame_store.bank_write}

# Keep the registers behind one of synthesis's clock gates within 200 um of each other, so that no gated net
# crosses the field
set gate_group_reach 200

