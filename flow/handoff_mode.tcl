source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)
set mode $::env(HANDOFF_MODE)
set views $results/views
file mkdir $views

# The constraints are read with the tree built, so that every clock is written
# as propagated. No figure in them depends on the corner.
read_timing_views
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc $views/pectolite_chip_$mode.sdc
