# T moved 5 nm to the right, off the site grid
/^ *- u_core\.u_sram_t\.u_macro /s/( \([0-9]*\)[0-9] /( \15 /
