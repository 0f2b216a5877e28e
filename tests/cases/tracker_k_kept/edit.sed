# The whole-chip delays keep their value through rst_n, the soft reset and init
s/^\( *\)k_we\[pen\] = init || (/\1k_we[pen] = (/
s/^\( *\)k_data = init ? '0 : /\1k_data = /
/^  ) u_k (/,/);/s/\.rst_n        (rst_n),/.rst_n        (1'b1),/
