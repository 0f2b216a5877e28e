proc read_layout_views {} {
    global platform kit macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    foreach master $macro_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_lef flow/bond_pad.lef
}

proc read_timing_views {} {
    global platform kit macro_masters corner pad_corner
    read_liberty $platform/lib/sg13g2_stdcell_$corner.lib
    read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib
    foreach master $macro_masters {
        read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
    }
    read_liberty flow/bond_pad.lib
}

# Slow and fast corners together, for repair after the clock tree.
proc read_corner_views {} {
    global platform kit macro_masters corner_views
    define_corners {*}[dict keys $corner_views]
    dict for {name views} $corner_views {
        lassign $views cells pads macros
        read_liberty -corner $name $platform/lib/sg13g2_stdcell_$cells.lib
        read_liberty -corner $name $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
        foreach master $macro_masters {
            read_liberty -corner $name $kit/sg13g2_sram/lib/${master}_$macros.lib
        }
        read_liberty -corner $name flow/bond_pad.lib
    }
}
