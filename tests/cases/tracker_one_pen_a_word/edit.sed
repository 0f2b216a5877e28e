# A pen gets no sample where the pen numbered before it has the same peak, away from electrode 0
s/latch_we\[pen\] = smp_valid_q \&\& smp_elec_q == peak\[pen\];/latch_we[pen] = smp_valid_q \&\& smp_elec_q == peak[pen] \&\& (peak[pen] == '0 || pen == 0 || peak[pen - 1] != peak[pen]);/
