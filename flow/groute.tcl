source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

# Normal operation alone: its setup repair on the global routes may take out
# hold cells of scan test, which the routed hold stage puts back.
read_timing_views
read_db $results/8_hold.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# GLOBAL ROUTE

# Metal2 and Metal3 lose most of their capacity to pin access on the 0.48 um
# tracks, so the router is told early and the detailed route stays short.
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/9_groute_congestion.rpt -verbose

# ANTENNAS

repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $results/9_groute_antenna.rpt

# REPAIR ON GLOBAL ROUTES

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
report_tns

# FILLER

# Plain fill cells only: the decap cells break M1.b next to some neighbours.
filler_placement $filler_cells
global_connect
check_placement

write_guides $results/9_groute.guide
write_db $results/9_groute.odb
write_def $results/9_groute.def
