# The reset pin of the afe_ctrl[0] pad register tied high
/^ *sg13g2_[a-z0-9_]* \\u_core\.u_afe\.afe_q\[0\]\$[^ ]* /,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
