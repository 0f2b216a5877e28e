# The lane's vector opens in every cycle of a running clock, loads or not
s/\.write_enable (load & clock_enable),/.write_enable (clock_enable),/
