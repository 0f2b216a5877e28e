# A pen on X electrode 127 takes its sample one chip late, from the latch
s/snap_data\[pen\] = peak\[pen\] == 7'd127 ? smp_data_q : latch\[pen\];/snap_data[pen] = latch[pen];/
s/latch_we\[pen\] = smp_valid_q \&\& smp_elec_q == peak\[pen\];/latch_we[pen] = smp_valid_q \&\& smp_elec_q == peak[pen] \&\& smp_elec_q != 7'd127;/
