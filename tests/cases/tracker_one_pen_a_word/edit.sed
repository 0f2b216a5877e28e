# A pen gets no sample where the pen numbered before it has the same peak, away from electrode 0
s/^\( *\)if (smp_valid_q && smp_elec_q == peak\[pen\]) begin$/\1if (smp_valid_q \&\& smp_elec_q == peak[pen] \&\& (peak[pen] == '0 || pen == 0 || peak[pen - 1] != peak[pen])) begin/
