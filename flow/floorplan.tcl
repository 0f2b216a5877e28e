source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

# LIBRARIES

read_layout_views
read_timing_views

# DESIGN

read_verilog $::env(NETLIST)
link_design pectolite_chip
read_sdc constraints/func.sdc

# DIE AND CORE

set margin [expr {$core_ring_space + $io_depth + $io_outside}]
set die_side [expr {$core_side + 2 * $margin}]
set core_end [expr {$margin + $core_side}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin $core_end $core_end]

# TRACKS

# The kit's own pitches miss the cells' pin grid, so every routing layer gets
# 0.48 um across and 0.42 um along the rows, counted from the first row.
set first_row [lindex [[ord::get_db_block] getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set x_offset [expr {fmod([ord::dbu_to_microns $row_x], $track_pitch_x)}]
set y_offset [expr {fmod([ord::dbu_to_microns $row_y], $track_pitch_y)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset $x_offset -y_offset $y_offset
}
make_tracks TopMetal1
make_tracks TopMetal2

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
