source flow/settings.tcl
set results $::env(DESIGN_DIR)

read_db $results/4_scan.odb

# SUPPLY NETS

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

# The ring joins the supply pins of the I/O cells. The bond pads are pad
# cells too, and with them the ring joined no pad at all, so they stand as
# cover cells from here until the grid is built.
set bond_master [[ord::get_db] findMaster $bond_pad_master]
set bond_type [$bond_master getType]
$bond_master setType COVER

define_pdn_grid -name core_grid -voltage_domains CORE

# The ring's sides run in their layers' directions, TopMetal2 across and
# TopMetal1 up, so that every Metal1 rail meets a TopMetal1 side at each end.
# Row segments in the narrow side channels otherwise cross a strap of one net
# only, and the other net's rails there were cut off.
add_pdn_ring -grid core_grid -layers {TopMetal2 TopMetal1} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# MACRO GRID

# The macros bring their supplies up on Metal4 stripes. Metal5 straps across
# each macro join them and meet the TopMetal1 straps above.
define_pdn_grid -name macro_grid -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen
$bond_master setType $bond_type

write_db $results/5_grid.odb
write_def $results/5_grid.def
