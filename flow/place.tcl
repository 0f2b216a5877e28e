source flow/settings.tcl
source flow/views.tcl
source flow/bands.tcl
set results $::env(DESIGN_DIR)

read_db $results/5_grid.odb
read_timing_views
read_sdc constraints/func.sdc

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# TIE CELLS

# Flops without a reset have their reset pin tied high. One tie cell for each
# pin, before the timing-driven placement repairs fanout, keeps those constant
# nets out of buffer trees whose edges the timer never sees. They are shared
# once placed.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tiehi] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/sg13g2_tiehi/L_HI
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation $tie_separation $tie_library/sg13g2_tielo/L_LO

# FENCES

set block [ord::get_db_block]
dict for {name insts} [band_members $block] {
    set group [$block findGroup $name]
    foreach inst $insts { $group addInst $inst }
    puts [format "fence %s: %d cells, %.0f um2" $name [llength $insts] [cell_area $insts]]
}

# GLOBAL PLACEMENT

global_placement -timing_driven -density $place_density

# SHARED TIE CELLS

# The tie cells placed beside each pin are merged into one for up to
# tie_fanout pins that lie in the same tie_window square, and the one kept
# moves to the middle of its pins. One tie cell a pin had cost about 7% of
# the placed cell area.
set block [ord::get_db_block]
set window [ord::microns_to_dbu $tie_window]
set groups [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} continue
    set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
    set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $pins]} continue
    set box [[lindex $pins 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups "$master [expr {$x / $window}] [expr {$y / $window}]" [list $x $y $inst $net $pins]
}

set kept {}
set before 0
set after 0
dict for {key members} $groups {
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    set keeper ""
    foreach member $members {
        lassign $member x y inst net pins
        incr before
        if {$keeper ne "" && [llength $shared_pins] + [llength $pins] <= $tie_fanout} {
            foreach pin $pins {
                $pin disconnect
                $pin connect $shared_net
            }
            lappend shared_pins {*}$pins
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            continue
        }
        if {$keeper ne ""} { lappend kept [list $keeper $shared_pins] }
        set keeper $inst
        set shared_net $net
        set shared_pins $pins
    }
    lappend kept [list $keeper $shared_pins]
}
foreach entry $kept {
    lassign $entry inst pins
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    incr after
}
puts "tie cells: $before before sharing, $after after"
write_db $results/6_global.odb
write_def $results/6_global.def
