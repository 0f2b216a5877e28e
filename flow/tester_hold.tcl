# Hold between the tester's clocks in scan shift and capture, for the
# integration notes (Test, Tester timing). In scan test every clock pad is
# driven by the tester at 25 MHz in phase, so the smallest hold slack of a
# path from one clock to another bounds the skew that the tester may leave
# between its clock edges. One corner a run, on the final database and that
# corner's hand-off parasitics (make views), one mode and one corner a run,
# as sign-off times each corner alone. Prints one line a pair of clocks that
# has a path, and fails when the mode has none.
source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)
set corner_name $::env(TESTER_HOLD_CORNER)
set mode $::env(TESTER_HOLD_MODE)
set spef $results/views/pectolite_chip_$corner_name.spef
if {![file exists $spef]} { error "no hand-off parasitics $spef: run make views first" }

lassign [dict get [dict merge $corner_views $handoff_corners] $corner_name] cells pads macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macros.lib
}
read_liberty flow/bond_pad.lib
read_db $results/final.odb
read_spef $spef
# For the log: only the supply bond pads' nets should lack parasitics.
report_parasitic_annotation -report_unannotated
set ::clock_tree_built 1

read_sdc constraints/$mode.sdc
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_full_name $clock]
}
set clocks [lsort $clocks]
set pairs 0
foreach from $clocks {
    foreach to $clocks {
        if {$from eq $to} { continue }
        set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1]
        if {[llength $paths] == 0} { continue }
        set path [lindex $paths 0]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts [format "tester_hold %s %s %s -> %s slack %.3f ns from %s to %s" \
            $mode $corner_name $from $to [get_property $path slack] $start $end]
        incr pairs
    }
}
if {$pairs == 0} { error "no path between two clocks in mode $mode" }
