source flow/settings.tcl
set layout $::env(SLACK_LAYOUT)
set corner_name $::env(SLACK_CORNER)

# VIEWS OF ONE CORNER

# One corner a session, since with two loaded the generated clocks mix their
# latencies.
lassign [dict get $corner_views $corner_name] cells pads macros
set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib $kit/sg13g2_io/lib/sg13g2_io_$pads.lib flow/bond_pad.lib]
foreach master $macro_masters {
    lappend libraries $kit/sg13g2_sram/lib/${master}_$macros.lib
}
foreach file $libraries { read_liberty $file }
read_db $layout
set ::clock_tree_built 1

set modes {func mbist shift capture}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_$corner_name -mode $mode -liberty $libraries
}
foreach mode $modes {
    read_sdc -mode $mode constraints/$mode.sdc
}

source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
set spef [file rootname $::env(SLACK_REPORT)].spef
write_spef $spef
read_spef $spef

# SLACK AT THE MACRO ENABLES

set enable_pins {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}
set pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    foreach pin $enable_pins {
        lappend pins [$inst getName]/$pin
    }
}

set report [open $::env(SLACK_REPORT) w]
puts $report [format "%-8s %-6s %-36s %9s %9s" mode corner pin setup_ns hold_ns]
foreach mode $modes {
    set_mode $mode
    foreach pin [lsort $pins] {
        set slacks {}
        foreach delay {max min} {
            with_output_to_variable text {
                report_checks -path_delay $delay -to [get_pins $pin] -format end -digits 3 -scenes ${mode}_$corner_name
            }
            set slack "-"
            regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack
            lappend slacks $slack
        }
        puts $report [format "%-8s %-6s %-36s %9s %9s" $mode $corner_name $pin {*}$slacks]
    }
}
close $report
