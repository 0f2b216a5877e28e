0,/^  sg13g2_a22oi_1 /s//  sg13g2_a22oi_9 /
