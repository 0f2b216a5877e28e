source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)
set corner_name $::env(HANDOFF_CORNER)
set views $results/views
file mkdir $views

# The design views carry no timing; each corner is timed in a session of its
# own, so that no view takes another corner's arcs.
if {$corner_name eq "design"} {
    read_layout_views
    read_db $results/final.odb
    write_abstract_lef -bloat_occupied_layers $views/pectolite_chip.lef
    write_verilog -remove_cells {sg13g2_fill_*} $views/pectolite_chip.v
    exit
}

lassign [dict get [dict merge $corner_views $handoff_corners] $corner_name] cells pads macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macros.lib
}
read_liberty flow/bond_pad.lib
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# PARASITICS AND TIMING

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $views/pectolite_chip_$corner_name.spef
read_spef $views/pectolite_chip_$corner_name.spef
write_sdc $views/pectolite_chip_$corner_name.sdc
write_timing_model -library_name pectolite_chip_$corner_name -cell_name pectolite_chip \
    $views/pectolite_chip_$corner_name.lib
