# The MBIST clock enable tied high, so the gated clock runs while MBIST is idle
s/^\( *assign clock_enable *= *\)busy || release_pulse || start_pending;/\11'b1;/
