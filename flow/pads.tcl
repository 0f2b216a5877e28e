source flow/settings.tcl
set results $::env(DESIGN_DIR)

read_db $results/1_floorplan.odb
set block [ord::get_db_block]

# PAD RING

add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# The platform's pad views carry no corner site.
make_fake_io_site -name pad_corner_site -width $io_depth -height $io_depth
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site pad_corner_site -offset $io_outside

# Every pad cell of the netlist must have its place in the settings.
set listed [concat $pads_west $supplies_west $pads_north $supplies_north \
    $pads_south $supplies_south $pads_east $supplies_east]
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $listed} {
        error "pad [$inst getName] has no place in the settings"
    }
}
foreach name $listed {
    if {[$block findInst $name] eq "NULL"} { error "pad $name is not in the netlist" }
}

# Slots are numbered along each side. Supplies take evenly spread slots and the
# signal pads fill the rest from the centre outwards, alternating sides.
set die_side [ord::dbu_to_microns [[$block getDieArea] dx]]
set ring_start [expr {$io_outside + $io_depth}]
set slot_pitch [expr {($die_side - 2 * $ring_start) / $pads_per_side}]
set pad_width [ord::dbu_to_microns [[[ord::get_db] findMaster sg13g2_IOPadIn] getWidth]]
foreach side {west north south east} row {IO_WEST IO_NORTH IO_SOUTH IO_EAST} {
    set supplies [set supplies_$side]
    set supply_count [llength $supplies]
    set supply_slots {}
    for {set i 0} {$i < $supply_count} {incr i} {
        lappend supply_slots [expr {int(($i + 0.5) * $pads_per_side / $supply_count)}]
    }
    set centre [expr {($pads_per_side - 1) / 2.0}]
    set free_slots {}
    for {set slot 0} {$slot < $pads_per_side} {incr slot} {
        if {$slot ni $supply_slots} {
            lappend free_slots [list $slot [expr {abs($slot - $centre)}]]
        }
    }
    set signal_slots [lmap entry [lsort -real -index 1 [lsort -integer -index 0 $free_slots]] {lindex $entry 0}]
    foreach name [concat $supplies [set pads_$side]] slot [concat $supply_slots $signal_slots] {
        if {$name eq ""} continue
        if {$slot eq ""} { error "side $side has more than $pads_per_side pads" }
        set position [expr {round($ring_start + ($slot + 0.5) * $slot_pitch - $pad_width / 2)}]
        place_pad -row $row -location $position $name
    }
}

place_corners sg13g2_Corner
foreach row {IO_WEST IO_NORTH IO_SOUTH IO_EAST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# BOND PADS

# Each pad cell has a bond pad of our own in the netlist, outside the cell,
# whose exit metal meets the pad pin at the cell's outer edge. The placer
# drops a bond pad of its own at each pad cell, and the netlist's bond pad
# takes its place and orientation. The placer takes only cover cells, so the
# bond pad, a pad cell to sign-off, is a cover cell for this one command.
set bond_master [[ord::get_db] findMaster $bond_pad_master]
set bond_type [$bond_master getType]
$bond_master setType COVER
place_bondpad -bond $bond_pad_master -offset [list [expr {($pad_width - $bond_pad_size) / 2}] [expr {-$bond_pad_size - $bond_pad_exit}]] u_pad_*
set placed_bonds [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] IO_BOND_*]
foreach name $placed_bonds {
    set marker [$block findInst $name]
    set bond_name [string map {IO_BOND_u_pad_ u_bond_} $name]
    set bond [$block findInst $bond_name]
    if {$bond eq "NULL"} { error "pad [string range $name 8 end] has no bond pad $bond_name in the netlist" }
    $bond setOrient [$marker getOrient]
    $bond setLocation {*}[$marker getLocation]
    $bond setPlacementStatus FIRM
    odb::dbInst_destroy $marker
}
$bond_master setType $bond_type
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bond_pad_master && ![$inst isPlaced]} {
        error "bond pad [$inst getName] has no pad cell"
    }
}

# Supply bond pads carry no logic net and join their supply here.
add_global_connection -net VDD -inst_pattern {u_bond_vdd_.*} -pin_pattern {^pad$} -power
add_global_connection -net VSS -inst_pattern {u_bond_vss_.*} -pin_pattern {^pad$} -ground
add_global_connection -net IOVDD -inst_pattern {u_bond_iovdd_.*} -pin_pattern {^pad$} -power
add_global_connection -net IOVSS -inst_pattern {u_bond_iovss_.*} -pin_pattern {^pad$} -ground
global_connect

remove_io_rows

# PORTS

# The bond pads made the ports on TopMetal2. Signals stay on Metal5 and below,
# so each signal port moves down to its pad cell's own pin at the outer edge.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad" || ![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
        set box [$iterm getBBox]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $port_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $bpin setPlacementStatus FIRM
    }
}

write_db $results/2_pads.odb
write_def $results/2_pads.def
