source flow/settings.tcl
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
set band_total [tcl::mathop::+ {*}$band_heights]

# FIT

# Both columns and the channel must leave each side edge a halo at least, so
# that the keep-out stays in the core and the side pads can pass the rows.
set halo [ord::microns_to_dbu $macro_halo]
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
set narrowest [expr {$free * [tcl::mathfunc::min {*}$band_heights] / $band_total}]
if {$narrowest < 2 * $halo} {
    error [format "the narrowest band gets %.2f um, less than a halo on each side" [ord::dbu_to_microns $narrowest]]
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

    foreach inst [lindex $row_units $i] column {left right} {
        set master [$inst getMaster]
        set orient [expr {[pin_edge $master] eq $face ? "R0" : "MX"}]
        set y [expr {$face eq "down" ? $bottom : $top - [$master getHeight]}]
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
        set edge [expr {$edge - $free * [lindex $band_heights $band] / $band_total}]
        incr band
    }
}

set band 0
for {set i 0} {$i < $row_count - 1} {incr i} {
    lassign [lindex $row_spans $i] bottom top
    if {[lindex $row_faces $i] eq "down" && [lindex $row_faces [expr {$i + 1}]] eq "up"} {
        set height [expr {$bottom - [lindex $row_spans [expr {$i + 1}] 1]}]
        puts [format "band %s: %.2f um" [lindex {alpha beta gamma} $band] [ord::dbu_to_microns $height]]
        incr band
    }
}
foreach row $macro_rows span $row_spans {
    puts [format "macro row %s %s: y %.2f to %.2f um" {*}[lrange $row 0 1] \
        {*}[lmap value $span {ord::dbu_to_microns [expr {$value - $core_bottom}]}]]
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
