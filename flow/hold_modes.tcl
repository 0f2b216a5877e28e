# Normal operation and both scan modes at the slow and fast corners in one
# session, so that hold repair for scan test never costs setup in normal
# operation. MBIST has the constraints of normal operation.
proc read_modes {odb} {
    global platform kit macro_masters corner_views
    set corner_libraries {}
    dict for {name views} $corner_views {
        lassign $views cells pads macros
        set files [list $platform/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
        foreach master $macro_masters {
            lappend files $kit/sg13g2_sram/lib/${master}_$macros.lib
        }
        foreach file $files { read_liberty $file }
        dict set corner_libraries $name $files
    }
    read_liberty flow/bond_pad.lib
    read_db $odb
    set ::clock_tree_built 1
    foreach mode {func shift capture} {
        set_mode $mode
        dict for {name files} $corner_libraries {
            define_scene ${mode}_$name -mode $mode -liberty [concat $files flow/bond_pad.lib]
        }
    }
    foreach mode {func shift capture} {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    set_mode func
}
