source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)

read_db $results/6_stitch.odb
set db [ord::get_db]
set block [ord::get_db_block]

# ISLAND GRID

# Each band's main box is cut into cells of about spare_pitch, and an island
# stands at the middle of each cell. Its two rows hold the flops and one tie
# cell in the lower row and the gates and the other tie cells in the upper.
set rows_at [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows_at $y $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc row_holding {y x_min x_max} {
    if {![dict exists $::rows_at $y]} { return "" }
    foreach row [dict get $::rows_at $y] {
        set box [$row getBBox]
        if {[$box xMin] <= $x_min && $x_max <= [$box xMax]} { return $row }
    }
    return ""
}

proc island_width {masters} {
    set width 0
    foreach master $masters { incr width [[$::db findMaster $master] getWidth] }
    return $width
}

set lower_masters {}
set upper_masters {}
foreach {master count} $spare_island {
    for {set i 0} {$i < $count} {incr i} {
        if {$master eq $spare_flop} { lappend lower_masters $master } else { lappend upper_masters $master }
    }
}
set gate_inputs 0
foreach master $upper_masters {
    foreach mterm [[$db findMaster $master] getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} { incr gate_inputs }
    }
}
set upper_ties [expr {($gate_inputs + $tie_fanout - 1) / $tie_fanout}]
lappend lower_masters $spare_tie
for {set i 0} {$i < $upper_ties} {incr i} { lappend upper_masters $spare_tie }
set width [expr {max([island_width $lower_masters], [island_width $upper_masters])}]

set core_clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set pitch [ord::microns_to_dbu $spare_pitch]

# SPARE CELLS

proc add_spare {name master x y row} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    return $inst
}

# Inputs go to the island's tie nets in order, tie_fanout pins a net.
proc tie_inputs {inst tie_nets_name} {
    upvar $tie_nets_name tie_nets
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getName] eq "CLK"} {
            $iterm connect $::core_clock
            continue
        }
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        while {[llength $tie_nets] && [[lindex $tie_nets 0] getITermCount] > $::tie_fanout} {
            set tie_nets [lrange $tie_nets 1 end]
        }
        if {![llength $tie_nets]} { error "[$inst getName]: island has too few tie cells" }
        $iterm connect [lindex $tie_nets 0]
    }
}

set total_cells 0
set total_area 0.0
foreach region [$block getRegions] {
    set band [$region getName]
    set main ""
    foreach box [$region getBoundaries] {
        if {$main eq "" || [$box getDX] * [$box getDY] > [$main getDX] * [$main getDY]} { set main $box }
    }
    set columns [expr {max(1, round(double([$main getDX]) / $pitch))}]
    set lines [expr {max(1, round(double([$main getDY]) / $pitch))}]
    set island 0
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set centre_x [expr {[$main xMin] + ($column + 0.5) * [$main getDX] / $columns}]
            set centre_y [expr {[$main yMin] + ($line + 0.5) * [$main getDY] / $lines}]

            # the lower row's bottom edge nearest one row below the middle
            set first_row [lindex [$block getRows] 0]
            lassign [$first_row getOrigin] row_x row_y
            set lower_y [expr {$row_y + round(($centre_y - $row_height - $row_y) / double($row_height)) * $row_height}]
            set x [expr {$row_x + round(($centre_x - $width / 2.0 - $row_x) / double($site_width)) * $site_width}]
            set lower_row [row_holding $lower_y $x [expr {$x + $width}]]
            set upper_row [row_holding [expr {$lower_y + $row_height}] $x [expr {$x + $width}]]
            if {$lower_row eq "" || $upper_row eq ""} {
                error [format "band %s: no rows for an island at (%.1f, %.1f) um" $band \
                    [ord::dbu_to_microns $x] [ord::dbu_to_microns $lower_y]]
            }

            set prefix [format "spare_%s_%02d" $band $island]
            set tie_nets {}
            set ties 0
            set kinds [dict create]
            set members {}
            set untouched {}
            foreach {masters row y} [list $lower_masters $lower_row $lower_y $upper_masters $upper_row [expr {$lower_y + $row_height}]] {
                set cursor $x
                foreach master $masters {
                    if {$master eq $spare_tie} {
                        set inst [add_spare ${prefix}_tie_$ties $master $cursor $y $row]
                        set net [odb::dbNet_create $block ${prefix}_low_$ties]
                        [$inst findITerm L_LO] connect $net
                        lappend tie_nets $net
                        lappend untouched $inst $net
                        incr ties
                    } else {
                        set kind [regsub {^sg13g2_} $master {}]
                        set index [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
                        dict set kinds $kind [expr {$index + 1}]
                        set inst [add_spare ${prefix}_${kind}_$index $master $cursor $y $row]
                        # The tree builder must be free to drive the flops' clock pins.
                        if {$master ne $spare_flop} { lappend untouched $inst }
                        lappend members $inst
                    }
                    incr cursor [[$inst getMaster] getWidth]
                    incr total_cells
                    set total_area [expr {$total_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] \
                        * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
                }
            }
            foreach inst $members { tie_inputs $inst tie_nets }
            foreach object $untouched { $object setDoNotTouch 1 }
            incr island
        }
    }
    puts [format "spares %s: %d islands, %d x %d over %.0f x %.0f um" $band $island $columns $lines \
        [ord::dbu_to_microns [$main getDX]] [ord::dbu_to_microns [$main getDY]]]
}
puts [format "spares: %d cells, %.1f um2" $total_cells $total_area]

write_db $results/6_spares.odb
write_def $results/6_spares.def
