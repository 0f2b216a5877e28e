source flow/settings.tcl
source flow/views.tcl
set design $::env(METRIC_DESIGN)
lassign $::env(UTILIZATION_BAND) low high
if {![string is double -strict $low] || ![string is double -strict $high]} {
    error "utilization band '$::env(UTILIZATION_BAND)' is not two numbers"
}

# DESIGN

if {[file extension $design] eq ".def"} {
    read_layout_views
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]

proc area_of {box} {
    expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}
}

# AREAS

# Placed cells only, fill left out. The core is the bounding box of the rows.
set core_area [area_of [$block getCoreArea]]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set is_cell [expr {[string match CORE* $type] && $type ne "CORE_SPACER"}]
    if {!$is_cell && ![$master isBlock]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set area [area_of [$inst getBBox]]
    if {$is_cell} {
        set cell_area [expr {$cell_area + $area}]
    } else {
        set macro_area [expr {$macro_area + $area}]
    }
}
if {$core_area <= 0.0 || $cell_area <= 0.0} { error "no core or no placed cells in $design" }

# REPORT

set cells_only [expr {100.0 * $cell_area / $core_area}]
set with_macros [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core area %.1f um^2" $core_area]
puts [format "standard cell area %.1f um^2, macro area %.1f um^2" $cell_area $macro_area]
puts [format "utilization standard cells %.2f%%" $cells_only]
puts [format "utilization with macros %.2f%%, target %.1f%%" $with_macros $utilization_target]

# band check
if {$unplaced} {
    puts "FAIL unplaced_cells $unplaced"
    exit 1
}
if {$with_macros >= $low && $with_macros <= $high} {
    puts [format "PASS utilization %.2f%% within %s%% to %s%%" $with_macros $low $high]
} else {
    puts [format "FAIL utilization %.2f%% outside %s%% to %s%%" $with_macros $low $high]
    exit 1
}
