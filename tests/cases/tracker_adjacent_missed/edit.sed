# A pen gets no sample in the lane A word after one that another pen took, chip boundaries aside
/^  logic        snap_now;$/a\
  logic        hit_before;
/^  assign snap_now = /a\
\
  always_ff @(posedge clk or negedge rst_n)\
    if (!rst_n)\
      hit_before <= 1'b0;\
    else if (smp_valid_q)\
      hit_before <= smp_elec_q != 7'd127 && (smp_elec_q == peak[0] || smp_elec_q == peak[1] || smp_elec_q == peak[2] || smp_elec_q == peak[3] || smp_elec_q == peak[4] || smp_elec_q == peak[5] || smp_elec_q == peak[6] || smp_elec_q == peak[7] || smp_elec_q == peak[8] || smp_elec_q == peak[9] || smp_elec_q == peak[10] || smp_elec_q == peak[11] || smp_elec_q == peak[12] || smp_elec_q == peak[13] || smp_elec_q == peak[14] || smp_elec_q == peak[15]);
s/latch_we\[pen\] = smp_valid_q \&\& smp_elec_q == peak\[pen\];/latch_we[pen] = smp_valid_q \&\& smp_elec_q == peak[pen] \&\& !hit_before;/
