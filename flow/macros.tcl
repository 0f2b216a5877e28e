source flow/settings.tcl
source flow/bands.tcl
set results $::env(DESIGN_DIR)

read_db $results/2_pads.odb
set block [ord::get_db_block]

# MACROS BY QUERY

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $macro_masters} {
        lappend macros $inst
    }
}

proc find_macro {unit} {
    set found {}
    foreach inst $::macros {
        if {[string match "*.$unit.u_macro" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one macro in $unit, found [llength $found]" }
    return [lindex $found 0]
}

# Edge that holds the signal pins in R0, read from the LEF.
proc pin_edge {master} {
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        if {[$box yMin] + [$box yMax] < [$master getHeight]} { incr low } else { incr high }
    }
    expr {$low >= $high ? "down" : "up"}
}

# ROWS

# Macro rows stack from the top edge of the core to the bottom edge. Where the
# pins of two rows face each other a logic band lies between them, and where
# they face away the rows stand back to back.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_bottom [$core yMin]
set core_top [$core yMax]
set core_left [$core xMin]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set half_channel [expr {[ord::microns_to_dbu $channel_width] / 2}]

set row_units {}
set row_faces {}
set row_heights {}
foreach row $macro_rows {
    lassign $row left right face
    set units [list [find_macro $left] [find_macro $right]]
    lappend row_units $units
    lappend row_faces $face
    lappend row_heights [tcl::mathfunc::max {*}[lmap inst $units {[$inst getMaster] getHeight}]]
}
# Rows that stand back to back keep a gap, because the macros' wells reach
# their edges and NW.b1 wants 1.8 um between wells of different macros.
set back_gap [ord::microns_to_dbu $macro_back_gap]
set back_pairs 0
for {set i 1} {$i < [llength $row_faces]} {incr i} {
    if {[lindex $row_faces [expr {$i - 1}]] eq "up" && [lindex $row_faces $i] eq "down"} { incr back_pairs }
}
set free [expr {$core_top - $core_bottom - [tcl::mathop::+ {*}$row_heights] - $back_pairs * $back_gap}]

# BAND HEIGHTS

# Each band keeps a halo at both edges and shares the rest of the height in
# proportion to the cell area of its units. A band never gets less than
# band_min_height, because the wires between a thin band and the crossings
# beside the macro rows run along it.
set halo [ord::microns_to_dbu $macro_halo]
set least [ord::microns_to_dbu $band_min_height]
set members [band_members $block]
set band_names [dict keys $band_units]
set band_areas [lmap name $band_names {cell_area [dict get $members $name]}]
set floored {}
while 1 {
    set spare [expr {$free - 2 * $halo * [llength $band_names] - ($least - 2 * $halo) * [llength $floored]}]
    set area_total 0.0
    foreach name $band_names area $band_areas {
        if {$name ni $floored} { set area_total [expr {$area_total + $area}] }
    }
    if {$spare <= 0} {
        error [format "the bands get %.2f um, less than a halo on each side of each" [ord::dbu_to_microns $free]]
    }
    set band_heights [lmap name $band_names area $band_areas {
        expr {$name in $floored ? $least : 2 * $halo + round($spare * $area / $area_total)}
    }]
    set low [lmap name $band_names height $band_heights {expr {$height < $least ? $name : [continue]}}]
    if {![llength $low]} break
    lappend floored {*}$low
}
foreach name $band_names area $band_areas height $band_heights {
    puts [format "band %s: %d cells, %.0f um2, planned %.2f um" $name [llength [dict get $members $name]] $area \
        [ord::dbu_to_microns $height]]
}

# FIT

# Both columns and the channel must leave each side edge a halo at least, so
# that the keep-out stays in the core and the side pads can pass the rows.
set core_width [expr {[$core xMax] - [$core xMin]}]
set widest 0
foreach units $row_units {
    set widest [expr {max($widest, [tcl::mathop::+ {*}[lmap inst $units {[$inst getMaster] getWidth}]])}]
}
set needed [expr {$widest + [ord::microns_to_dbu $channel_width] + 2 * $halo}]
puts [format "macro columns: %.2f um of %.2f um, edge clearance %.2f um, halo %.2f um" \
    [ord::dbu_to_microns [expr {$widest + 2 * $half_channel}]] [ord::dbu_to_microns $core_width] \
    [ord::dbu_to_microns [expr {($core_width - $widest - 2 * $half_channel) / 2}]] $macro_halo]
if {$needed > $core_width} {
    error [format "macro columns need a core of %.2f um across, %.2f um more than this one" \
        [ord::dbu_to_microns $needed] [ord::dbu_to_microns [expr {$needed - $core_width}]]]
}

# Edges are planned without rounding and each row is then put on the nearest
# row boundary, so the rounding does not pile up in the last band.
proc on_rows {y} {
    expr {$::core_bottom + round(double($y - $::core_bottom) / $::row_height) * $::row_height}
}
set edge $core_top
set limit $core_top
set row_spans {}
set band 0
set row_count [llength $macro_rows]
for {set i 0} {$i < $row_count} {incr i} {
    set face [lindex $row_faces $i]
    set height [lindex $row_heights $i]
    if {$i == $row_count - 1} {
        set bottom $core_bottom
        set top [expr {$core_bottom + $height}]
    } elseif {$face eq "down"} {
        set gap [expr {$i > 0 && [lindex $row_faces [expr {$i - 1}]] eq "up" ? $back_gap : 0}]
        set edge [expr {$edge - $gap}]
        set bottom [on_rows [expr {$edge - $height}]]
        while {$bottom + $height > $limit - $gap} { set bottom [expr {$bottom - $row_height}] }
        set top [expr {$bottom + $height}]
    } else {
        set top [on_rows $edge]
        if {$top > $limit} { set top [expr {$top - $row_height}] }
        set bottom [expr {$top - $height}]
    }
    set edge [expr {$edge - $height}]
    set limit $bottom
    lappend row_spans [list $bottom $top]

    # A macro lower than its row stands against the row's back edge, so that
    # the strip in front of its pins opens onto the band. Its back edge keeps
    # to a row boundary, which may widen the gap to the next row a little.
    foreach inst [lindex $row_units $i] column {left right} {
        set master [$inst getMaster]
        set orient [expr {[pin_edge $master] eq $face ? "R0" : "MX"}]
        if {[$master getHeight] == $height} {
            set y $bottom
        } elseif {$face eq "down"} {
            set y [expr {$core_bottom + (($top - $core_bottom) / $row_height) * $row_height - [$master getHeight]}]
        } else {
            set y [expr {$core_bottom + (($bottom - $core_bottom + $row_height - 1) / $row_height) * $row_height}]
        }
        if {$column eq "left"} {
            set x [expr {$core_middle - $half_channel - [$master getWidth]}]
            set x [expr {$core_left + (($x - $core_left) / $site_width) * $site_width}]
        } else {
            set x [expr {$core_middle + $half_channel}]
            set x [expr {$core_left + (($x - $core_left + $site_width - 1) / $site_width) * $site_width}]
        }
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        $inst setPlacementStatus FIRM
    }

    set next_face [lindex $row_faces [expr {$i + 1}]]
    if {$face eq "down" && $next_face eq "up"} {
        set edge [expr {$edge - [lindex $band_heights $band]}]
        incr band
    }
}

set band 0
for {set i 0} {$i < $row_count - 1} {incr i} {
    lassign [lindex $row_spans $i] bottom top
    if {[lindex $row_faces $i] eq "down" && [lindex $row_faces [expr {$i + 1}]] eq "up"} {
        set height [expr {$bottom - [lindex $row_spans [expr {$i + 1}] 1]}]
        puts [format "band %s: %.2f um" [lindex $band_names $band] [ord::dbu_to_microns $height]]
        incr band
    }
}
foreach row $macro_rows span $row_spans {
    puts [format "macro row %s %s: y %.2f to %.2f um" {*}[lrange $row 0 1] \
        {*}[lmap value $span {ord::dbu_to_microns [expr {$value - $core_bottom}]}]]
}

# FENCES

# Each band's cells are kept to a region over the band and over the free
# parts of the two macro rows that face it, between the columns' outer edges.
# The channel and side edges beside the rows stay outside every fence.
# The groups are filled at placement, after the scan swap has made the
# flops anew.
proc pockets {units span face} {
    lassign $span bottom top
    set boxes {}
    foreach inst $units column {left right} {
        set box [$inst getBBox]
        set width [expr {$::widest / 2}]
        if {$column eq "left" && [$box xMin] > [$box xMax] - $width} {
            lappend boxes [list [expr {[$box xMax] - $width}] $bottom [$box xMin] $top]
        }
        if {$column eq "right" && [$box xMax] < [$box xMin] + $width} {
            lappend boxes [list [$box xMax] $bottom [expr {[$box xMin] + $width}] $top]
        }
        if {$face eq "up" && [$box yMax] < $top} {
            lappend boxes [list [$box xMin] [$box yMax] [$box xMax] $top]
        }
        if {$face eq "down" && [$box yMin] > $bottom} {
            lappend boxes [list [$box xMin] $bottom [$box xMax] [$box yMin]]
        }
    }
    return $boxes
}

set band 0
for {set i 0} {$i < $row_count - 1} {incr i} {
    set next [expr {$i + 1}]
    if {[lindex $row_faces $i] ne "down" || [lindex $row_faces $next] ne "up"} continue
    set name [lindex $band_names $band]
    set boxes [list [list [$core xMin] [lindex $row_spans $next 1] [$core xMax] [lindex $row_spans $i 0]]]
    lappend boxes {*}[pockets [lindex $row_units $i] [lindex $row_spans $i] down]
    lappend boxes {*}[pockets [lindex $row_units $next] [lindex $row_spans $next] up]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
        puts [format "fence %s: %.2f %.2f %.2f %.2f um" $name {*}[lmap value $box {ord::dbu_to_microns $value}]]
    }
    odb::dbGroup_create $region $name
    incr band
}

# KEEP-OUTS

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The channel beside the macro rows carries the wires between the bands, so
# its cells are thinned out.
set channel_left [expr {$core_middle - $half_channel + $halo}]
set channel_right [expr {$core_middle + $half_channel - $halo}]
foreach units $row_units {
    set low [tcl::mathfunc::min {*}[lmap inst $units {[$inst getBBox] yMin}]]
    set high [tcl::mathfunc::max {*}[lmap inst $units {[$inst getBBox] yMax}]]
    set low [expr {max($low - $halo, $core_bottom)}]
    set high [expr {min($high + $halo, $core_top)}]
    create_blockage -max_density $channel_density -region [lmap value \
        [list $channel_left $low $channel_right $high] {ord::dbu_to_microns $value}]
}

write_db $results/3_macros.odb
write_def $results/3_macros.def
