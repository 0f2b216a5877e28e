# A pen on X electrode 127 takes its sample one chip late, from the latch
s/snap\[pen\] <= peak\[pen\] == 7'd127 ? smp_data_q : latch\[pen\];/snap[pen] <= latch[pen];/
