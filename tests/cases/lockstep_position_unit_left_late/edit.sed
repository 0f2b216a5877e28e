# Left takes the previous word in the cycle that writes it (design review, D7)
s/: s1_prev_q, s1_elec_q}/: prev_words[s1_pen_q], s1_elec_q}/
