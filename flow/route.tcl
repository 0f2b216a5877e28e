source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

read_timing_views
read_db $results/9_groute.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
read_guides $results/9_groute.guide

# DETAILED ROUTE

detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results/10_route_drc.rpt
check_antennas -report_file $results/10_route_antenna.rpt
global_connect

write_db $results/10_route.odb
write_def $results/10_route.def
