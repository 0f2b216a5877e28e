# The whole-chip delays keep their value through rst_n, the soft reset and init
s/^\( *\)k\[pen\] <= '0;/\1k[pen] <= k[pen];/
