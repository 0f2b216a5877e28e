source flow/settings.tcl
source flow/views.tcl
source flow/bands.tcl
set results $::env(DESIGN_DIR)

read_db $results/6_spares.odb
read_timing_views
read_sdc constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# PORT REGISTERS

# tdo leaves on the falling edge of tck and has 7 ns from the tck pin to the
# tdo pin, of which the output pad takes 4.6 ns into its load at the slow
# corner. The registers behind each such pad, and the gates and buffers that
# serve that path alone, are put at the core edge beside it and legalized
# there. Shared nets such as test_mode stay where they are.
set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_groups {}
foreach pad_name $edge_register_pads {
    set pad [$block findInst $pad_name]
    set pad_box [$pad getBBox]
    set x [expr {min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set pending {}
    foreach iterm [$pad getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend pending [list [$iterm getNet] 0] }
    }
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net depth
        set loads [llength [lsearch -all -inline -not [lmap term [$net getITerms] {$term isOutputSignal}] 1]]
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set sequential [[$inst getMaster] isSequential]
            if {[[$inst getMaster] isPad] || (!$sequential && $loads > 1)} continue
            $inst setLocation [expr {min($x, [$core xMax] - [[$inst getMaster] getWidth])}] \
                [expr {min($y, [$core yMax] - [[$inst getMaster] getHeight])}]
            $inst setPlacementStatus PLACED
            if {[$inst getGroup] ne "NULL"} {
                lappend edge_groups $inst [$inst getGroup]
                [$inst getGroup] removeInst $inst
            }
            puts "edge register: [$inst getName] beside $pad_name"
            if {$sequential || $depth >= $edge_register_depth} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [list [$input getNet] [expr {$depth + 1}]] }
            }
        }
    }
}

# REPAIR AND LEGALIZATION

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
fence_loose_cells $block

# An edge register beside no fence goes back to its own, since the pieces of
# rows beside the macro rows can be too narrow for a flop.
foreach {inst group} $edge_groups {
    if {[$inst getGroup] eq "NULL"} { $group addInst $inst }
}
detailed_placement
repair_timing -setup
fence_loose_cells $block
detailed_placement
check_placement
drop_fences $block
global_connect

write_db $results/6_place.odb
write_def $results/6_place.def
