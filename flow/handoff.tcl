source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)
set corner_name $::env(HANDOFF_CORNER)
set views $results/views
file mkdir $views

# DESIGN VIEWS

# The design views carry no timing. Each corner is timed in a run of its own,
# because with several corners loaded the fast view takes the slow corner's
# clock-to-output.
if {$corner_name eq "design"} {
    read_layout_views
    read_db $results/final.odb
    write_abstract_lef -bloat_occupied_layers $views/pectolite_chip.lef
    write_verilog -remove_cells {sg13g2_fill_*} $views/pectolite_chip.v
    write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $views/pectolite_chip_pg.v
    exit
}

# CORNER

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

# PARASITICS

# Sign-off extracts once with the platform's rules and times the slow corner
# at maximum RC and the fast corner at minimum RC by scaling all capacitance
# by 1.12 and 0.88. Each corner's SPEF is written the same way. The kit's own
# per-corner rule files were not used, since they give about 2.7 times the
# wire capacitance of the platform's rules at every corner.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
set spef $views/pectolite_chip_$corner_name.spef
write_spef $spef.raw
set input [open $spef.raw]
set output [open $spef w]
set scaled 0
while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT [dict get $capacitance_scale $corner_name] PF"
        incr scaled
    }
    puts $output $line
}
close $input
close $output
file delete $spef.raw
if {$scaled != 1} { error "no capacitance unit line in the written SPEF" }
read_spef $spef

# TIMING MODEL

write_timing_model -library_name pectolite_chip_$corner_name -cell_name pectolite_chip \
    $views/pectolite_chip_$corner_name.lib
