# A2 turned to MX, so its pins face away from band beta
/^ *- u_core\.u_sram_a2\.u_macro /s/ N ;$/ FS ;/
