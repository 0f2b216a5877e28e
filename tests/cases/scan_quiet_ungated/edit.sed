# test_mode tied low at every SRAM wrapper, so the macro pins follow their inputs
/^  sram_[0-9x]* u_sram_/,/^  );/ s/\.test_mode (test_mode)/.test_mode (1'b0)/
