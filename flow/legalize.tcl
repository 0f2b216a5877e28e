source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

read_db $results/6_stitch.odb
read_timing_views
read_sdc constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# REPAIR AND LEGALIZATION

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
repair_timing -setup
detailed_placement
check_placement
global_connect

write_db $results/6_place.odb
write_def $results/6_place.def
