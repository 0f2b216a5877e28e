# Band of every standard cell, as a dict from band name to instances.
#
# Only registers, the SRAMs and the cells of a few modules keep their unit's
# name after synthesis, so those are the seeds. Each other cell takes the band
# that most of its already labelled neighbours have, one net step at a time
# outwards from the seeds. Nets with more than band_net_limit pins (clocks,
# resets, scan enable, test_mode) join every band and are not followed.
proc band_members {block} {
    set band_of_unit [dict create]
    foreach {band units} $::band_units {
        foreach unit $units { dict set band_of_unit $unit $band }
    }

    set band [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isPad] || !([$master isBlock] || [$master getType] eq "CORE")} continue
        if {[regexp {^u_core\.(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} {
            set home [expr {[dict exists $band_of_unit $unit] ? [dict get $band_of_unit $unit] : $::default_band}]
            dict set band $inst $home
            lappend frontier $inst
        }
    }

    while {[llength $frontier]} {
        set votes [dict create]
        foreach inst $frontier {
            set home [dict get $band $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::band_net_limit} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {[dict exists $band $neighbour] || [[$neighbour getMaster] getType] ne "CORE"} continue
                    dict incr votes $neighbour,$home
                }
            }
        }
        set frontier [vote_bands band $votes]
    }

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isPad] && [$master getType] eq "CORE" && ![dict exists $band $inst]} {
            dict set band $inst $::default_band
        }
    }
    set band [refine_bands $band]

    set members [dict create]
    foreach name [dict keys $::band_units] { dict set members $name {} }
    dict set members $::default_band {}
    dict for {inst home} $band {
        if {![[$inst getMaster] isBlock]} { dict lappend members $home $inst }
    }
    return $members
}

# Each cell with votes takes the band with the most; returns the cells labelled.
proc vote_bands {band_name votes} {
    upvar $band_name band
    set best [dict create]
    dict for {key count} $votes {
        lassign [split $key ,] inst home
        if {![dict exists $best $inst] || $count > [lindex [dict get $best $inst] 1]} {
            dict set best $inst [list $home $count]
        }
    }
    set labelled {}
    dict for {inst choice} $best {
        dict set band $inst [lindex $choice 0]
        lappend labelled $inst
    }
    return $labelled
}

# Labels that meet halfway along a cone of logic can cut it where it is wide.
# Cells move between the default band and another wherever that lowers the
# number of nets that join two bands, until no single move does.
proc refine_bands {band} {
    array set cell_band $band
    array set cell_nets {}
    array set net_cells {}
    array set net_count {}
    foreach inst [array names cell_band] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $::band_net_limit} continue
            lappend cell_nets($inst) $net
            lappend net_cells($net) $inst
        }
    }
    foreach net [array names net_cells] {
        foreach inst $net_cells($net) { incr net_count($net,$cell_band($inst)) }
    }
    set names [dict keys $::band_units]
    set moved 0
    set passes 0
    while {$passes < 20} {
        incr passes
        set changes 0
        foreach inst [array names cell_nets] {
            if {[[$inst getMaster] isBlock]} continue
            set from $cell_band($inst)
            set best_gain 0
            set best ""
            foreach to $names {
                if {$to eq $from || ($to ne $::default_band && $from ne $::default_band)} continue
                set gain 0
                foreach net $cell_nets($inst) {
                    set before 0
                    set after 0
                    foreach name $names {
                        set count [expr {[info exists net_count($net,$name)] ? $net_count($net,$name) : 0}]
                        if {$count > 0} { incr before }
                        if {$name eq $from} { incr count -1 }
                        if {$name eq $to} { incr count }
                        if {$count > 0} { incr after }
                    }
                    incr gain [expr {($before > 1) - ($after > 1)}]
                }
                if {$gain > $best_gain} {
                    set best_gain $gain
                    set best $to
                }
            }
            if {$best eq ""} continue
            foreach net $cell_nets($inst) {
                incr net_count($net,$from) -1
                incr net_count($net,$best)
            }
            set cell_band($inst) $best
            incr changes
        }
        incr moved $changes
        if {!$changes} break
    }
    puts "bands: $moved moves in $passes passes lowered the nets between bands"
    return [array get cell_band]
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    return $area
}

# The legalizer keeps every cell outside a group out of the fences, so the
# cells that placement and repair add join the group of the fence they stand
# in before each legalization.
proc fence_loose_cells {block} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach region [$block getRegions] {
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x < [$boundary xMax] && $y >= [$boundary yMin] && $y < [$boundary yMax]} {
                    [lindex [$region getGroups] 0] addInst $inst
                    incr joined
                    break
                }
            }
            if {[$inst getGroup] ne "NULL"} break
        }
    }
    puts "fences: $joined added cells joined the fence they stand in"
}

# Once placement is legal the fences have done their work. The clock tree and
# repair stages place their own cells beside the nets they serve.
proc drop_fences {block} {
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach inst [$group getInsts] { $group removeInst $inst }
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
