# A next_peak write that meets a frame start goes ahead (design review, D10)
s/assign peak_write = peak_we \&\& !frame_start;/assign peak_write = peak_we;/
