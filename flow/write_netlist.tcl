source flow/settings.tcl
set results $::env(DESIGN_DIR)
set stage $::env(NETLIST_STAGE)

read_db $results/$stage.odb

# Pad fill and corners are layout only and carry no logic.
set layout_only {sg13g2_Corner}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_Filler* [$master getName]]} { lappend layout_only [$master getName] }
    }
}
write_verilog -remove_cells $layout_only $results/$stage.v
