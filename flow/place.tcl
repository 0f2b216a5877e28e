source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

read_db $results/5_grid.odb
read_timing_views
read_sdc constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# TIE CELLS

# Flops without a reset have their reset pin tied high. One tie cell for each
# pin, before the timing-driven placement repairs fanout, keeps those constant
# nets out of buffer trees whose edges the timer never sees.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/sg13g2_tiehi/L_HI
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/sg13g2_tielo/L_LO

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density
write_db $results/6_global.odb
write_def $results/6_global.def
