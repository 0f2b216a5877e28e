source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

read_db $results/5_grid.odb
read_timing_views
read_sdc constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density
write_db $results/6_global.odb
write_def $results/6_global.def
