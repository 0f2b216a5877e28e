source flow/settings.tcl
source flow/hold_modes.tcl
set results $::env(DESIGN_DIR)

read_modes $::env(ECO_START)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# PARASITICS OF THE RELEASE

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $results/eco_before.spef
read_spef $results/eco_before.spef

# RELEASE PLACEMENT

set places {}
set statuses {}
set masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set places $name [$inst getLocation]
    dict set statuses $name [$inst getPlacementStatus]
    dict set masters $name [[$inst getMaster] getName]
}

proc moved_cells {block places} {
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} { lappend moved $name }
    }
    return $moved
}

# INVERTED TEST MODE

# The nets that carry test_mode inverted, traced from its pad through the
# buffers and inverters of its tree. Those with room for one more load can
# feed a buffer for the new gates.
set test_mode_pad u_pad_test_mode
set fanout_limit 8
set inverted_nets {}
set pending [list [list [[[$block findInst $test_mode_pad] findITerm p2c] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend pending [list [[$inst findITerm X] getNet] $inverted]
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend pending [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
        }
    }
    if {$inverted && $loads < $fanout_limit} { dict set inverted_nets [$net getName] $loads }
}
puts "inverted test_mode nets with room: [dict size $inverted_nets]"

# GATES AT THE MACRO ENABLES

# Each enable pin gets its own AND gate beside it, with the old enable on A
# and test_mode inverted on B, as the patched wrappers have it. One buffer a
# macro, fed from the nearest inverted test_mode net, drives the seven B pins.
set enable_pins {A_MEN A_WEN A_REN A_BIST_EN A_BIST_MEN A_BIST_WEN A_BIST_REN}
set gate_master [$db findMaster sg13g2_and2_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set outside [expr {int(($macro_halo + 2.0) * [$block getDbUnitsPerMicron])}]

global_route -start_incremental

set added {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni $macro_masters} continue
    regexp {u_sram_[a-z0-9]+} [$macro getName] unit

    # Cells go on the side of the macro that its pins face.
    set xs {}
    set ys {}
    foreach pin $enable_pins {
        set box [[$macro findITerm $pin] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set pin_y [lindex $ys 0]
    set macro_box [$macro getBBox]
    if {$pin_y < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
        set gate_y [expr {[$macro_box yMin] - $outside - $row_height}]
        set buffer_y [expr {$gate_y - $row_height}]
    } else {
        set gate_y [expr {[$macro_box yMax] + $outside}]
        set buffer_y [expr {$gate_y + $row_height}]
    }

    set source ""
    set best 0
    dict for {name loads} $inverted_nets {
        if {$loads >= $fanout_limit} continue
        foreach iterm [[$block findNet $name] getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} continue
            set distance [expr {abs($x - $centre_x) + abs($y - $buffer_y)}]
            if {$source eq "" || $distance < $best} {
                set source $name
                set best $distance
            }
        }
    }
    dict incr inverted_nets $source
    puts [format "%s: test_mode inverted from %s, %.1f um away" $unit $source [expr {$best / 1000.0}]]

    set buffer [odb::dbInst_create $block $buffer_master eco_buffer_$unit]
    set test_mode_n [odb::dbNet_create $block eco_test_mode_n_$unit]
    [$buffer findITerm A] connect [$block findNet $source]
    [$buffer findITerm X] connect $test_mode_n
    $buffer setLocation $centre_x $buffer_y
    $buffer setPlacementStatus PLACED
    lappend added $buffer

    foreach pin $enable_pins x $xs {
        set iterm [$macro findITerm $pin]
        set enable [$iterm getNet]
        set gated [odb::dbNet_create $block eco_${unit}_$pin]
        set gate [odb::dbInst_create $block $gate_master eco_gate_${unit}_$pin]
        $iterm disconnect
        $iterm connect $gated
        [$gate findITerm A] connect $enable
        [$gate findITerm B] connect $test_mode_n
        [$gate findITerm X] connect $gated
        $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] $gate_y
        $gate setPlacementStatus PLACED
        lappend added $gate
    }
}
puts "ECO cells: [llength $added]"

# REPAIR

# The same repairs as on the routed release, but no release cell may move,
# and hold is mended only where it is missed, so that ends which already
# meet it keep their cells.
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# PLACEMENT OF THE NEW CELLS

# Filler cells are taken out only around the new cells, and every release
# cell is locked, so that only new cells find sites.
set filler_reach_x 20000
set filler_reach_y [expr {2 * $row_height}]
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $places [$inst getName]]} { lappend new_cells $inst }
}
set boxes {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    lappend boxes [list [expr {$x - $filler_reach_x}] [expr {$y - $filler_reach_y}] \
        [expr {$x + [[$inst getMaster] getWidth] + $filler_reach_x}] [expr {$y + $row_height + $filler_reach_y}]]
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set box [$inst getBBox]
    foreach clear $boxes {
        lassign $clear x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "fillers removed: $removed"

foreach inst [$block getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} { $inst setPlacementStatus [dict get $statuses $name] }
}
set moved [moved_cells $block $places]
if {[llength $moved]} {
    error "ECO: [llength $moved] release cells moved in placement, first [lindex $moved 0]"
}

# ROUTING

# Wires of every net that a new or resized cell touches are taken up and
# routed again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental

filler_placement -prefix eco_fill_ $filler_cells
global_connect
check_placement
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results/eco_drc.rpt

# ANTENNAS ON THE ROUTED WIRES

set bridged [repair_antennas $antenna_cell -ratio_margin $routed_antenna_margin -jumper_only]
puts "routed antenna repair: $bridged"
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results/eco_drc.rpt
check_antennas -report_file $results/eco_antenna.rpt

# CHANGE RECORD

set moved [moved_cells $block $places]
if {[llength $moved]} {
    error "ECO: [llength $moved] release cells moved, first [lindex $moved 0]"
}
set record [open $results/eco_cells.rpt w]
set area 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master getName] in $filler_cells} continue
    if {![dict exists $masters $name]} {
        puts $record "added $name [$master getName] [$inst getLocation]"
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    } elseif {[dict get $masters $name] ne [$master getName]} {
        puts $record "resized $name [dict get $masters $name] [$master getName]"
    }
}
foreach name [dict keys $masters] {
    if {[$block findInst $name] eq "NULL" && [dict get $masters $name] ni $filler_cells} {
        puts $record "removed $name [dict get $masters $name]"
    }
}
close $record
set units [$block getDbUnitsPerMicron]
puts [format "ECO cell area: %.1f um2" [expr {double($area) / $units / $units}]]

# FINAL VIEWS

write_db $results/final.odb
write_def $results/final.def
set layout_only {sg13g2_Corner}
foreach library [$db getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_Filler* [$master getName]]} { lappend layout_only [$master getName] }
    }
}
write_verilog -remove_cells $layout_only $results/final.v
