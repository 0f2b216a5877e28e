# Settling of scan_en in capture: the latest arrival from the pad at any load,
# and the worst slack against the 20 ns bound, on sign-off's netlist and
# parasitics of one corner. Run with sta -exit, with SCAN_EN_NETLIST,
# SCAN_EN_SPEF, SCAN_EN_SDC and SCAN_EN_CORNER (slow or fast) set.
source flow/settings.tcl

set corner_name $::env(SCAN_EN_CORNER)
lassign [dict get $corner_views $corner_name] cells pads macros
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach master $macro_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macros.lib
}
read_liberty flow/bond_pad.lib
read_verilog $::env(SCAN_EN_NETLIST)
link_design pectolite_chip
read_spef $::env(SCAN_EN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)

# EVERY PATH FROM THE PAD

set paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
if {[llength $paths] < 4000} {
    error "only [llength $paths] paths from scan_en"
}
set latest 0.0
set latest_end ""
set worst 1e9
set worst_end ""
foreach path $paths {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_end [get_full_name [get_property $path endpoint]]
    }
    if {$slack < $worst} {
        set worst $slack
        set worst_end [get_full_name [get_property $path endpoint]]
    }
}
puts [format "scan_en %s: %d loads, latest arrival %.3f ns at %s, worst slack %.3f ns at %s" \
    $corner_name [llength $paths] $latest $latest_end $worst $worst_end]
