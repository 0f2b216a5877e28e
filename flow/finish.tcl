source flow/settings.tcl
set results $::env(DESIGN_DIR)

read_db $results/11_eco.odb

# FINAL VIEWS OF THE DATABASE

global_connect
check_placement
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $results/final_pg.v
