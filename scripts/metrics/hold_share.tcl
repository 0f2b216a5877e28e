source flow/settings.tcl
source flow/views.tcl
set design $::env(METRIC_DESIGN)
set limit $::env(HOLD_SHARE_LIMIT)
if {![string is double -strict $limit]} { error "hold share limit '$limit' is not a number" }

# DESIGN

if {[file extension $design] eq ".def"} {
    read_layout_views
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]

# AREAS

# Hold repair names each buffer it inserts hold<N> at the top of the
# hierarchy, and setup repair may resize it later, so the name counts and the
# master only has to be a buffer or a delay cell. Fill cells take no part.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set odd_names {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {![string match CORE* $type] || $type eq "CORE_SPACER"} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
    if {![regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        lappend odd_names [$inst getName]
        continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
}
if {$cell_area <= 0.0} { error "no standard cells in $design" }

# REPORT

set share [expr {100.0 * $hold_area / $cell_area}]

# hold buffers by master
dict for {name count} $hold_masters {
    puts [format "hold buffers %-22s %6d" $name $count]
}
if {[llength $odd_names]} {
    puts "hold names on other cells, not counted: [llength $odd_names] [lrange $odd_names 0 9]"
}

# share against the limit
puts [format "hold buffer area %.1f um^2 in %d cells" $hold_area $hold_count]
puts [format "standard cell area %.1f um^2" $cell_area]
puts [format "hold buffer share %.2f%%" $share]
if {$share < $limit} {
    puts [format "PASS hold_share %.2f%% below %s%%" $share $limit]
} else {
    puts [format "FAIL hold_share %.2f%% not below %s%%" $share $limit]
    exit 1
}
