# registers whose logic the 1.2 patch changes, with the block ECO that implements them
u_update_seq.upd_valid
