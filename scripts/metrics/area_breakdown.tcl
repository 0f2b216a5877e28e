set design $::env(METRIC_DESIGN)
read_db $design
set db [ord::get_db]
set block [ord::get_db_block]

# CELL LIST OF ONE STAGE

# The router holds one database per session, so every earlier stage is first
# listed by a run of its own and the breakdown reads those lists.
if {[info exists ::env(AREA_CELL_LIST)]} {
    set out [open $::env(AREA_CELL_LIST) w]
    foreach inst [$block getInsts] {
        puts $out [list [$inst getName] [[$inst getMaster] getName]]
    }
    close $out
    puts "cells [llength [$block getInsts]] of $design listed"
    exit 0
}

set stages $::env(AREA_STAGES)
set lists $::env(AREA_CELL_LISTS)
set report_file $::env(AREA_REPORT)

# MASTERS

set tie_masters {sg13g2_tiehi sg13g2_tielo}
set masters {}
proc master_of {name} {
    global db masters tie_masters
    if {[dict exists $masters $name]} { return [dict get $masters $name] }
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "master $name is not in $::design" }
    set type [$master getType]
    if {[$master isBlock] || [string match PAD* $type] || $type eq "COVER"} {
        set kind apart
    } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
        set kind physical
    } elseif {$type eq "CORE_ANTENNACELL"} {
        set kind antenna
    } elseif {$name in $tie_masters} {
        set kind tie
    } elseif {[string match CORE* $type]} {
        set kind cell
    } else {
        error "master $name has type $type"
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set scan [expr {[$master findMTerm SCD] ne "NULL"}]
    set buffer [regexp {^sg13g2_(buf|inv|dlygate)} $name]
    dict set masters $name [dict create kind $kind area $area scan $scan buffer $buffer]
    return [dict get $masters $name]
}

proc area_of {master} { dict get [master_of $master] area }

# SYNTHESIZED NETLIST

# Escaped Verilog names keep their brackets, which the database escapes.
set synthesized {}
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} continue
    if {$master eq "module"} continue
    if {[string index $name 0] eq "\\"} {
        set name [string map {[ \\[ ] \\]} [string range $name 1 end]]
    }
    if {[dict get [master_of $master] kind] ni {cell tie}} continue
    dict set synthesized $name $master
}
close $netlist
if {![dict size $synthesized]} { error "no standard cells in $::env(SYNTH_NETLIST)" }

# STAGES

set cells [dict create synthesis $synthesized]
foreach stage [lrange $stages 0 end-1] {
    set file [file join $lists $stage.cells]
    set listing [open $file]
    set stage_cells {}
    while {[gets $listing line] >= 0} {
        lassign $line name master
        if {[dict get [master_of $master] kind] ni {apart physical}} { dict set stage_cells $name $master }
    }
    close $listing
    if {![dict size $stage_cells]} { error "no standard cells in $file" }
    dict set cells $stage $stage_cells
}

# The routed database is read here, and everything in it must be classified.
set final_stage [lindex $stages end]
set final_cells {}
set placed_area 0.0
set macro_area 0.0
set physical [dict create cells 0 area 0.0]
set apart [dict create cells 0 area 0.0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set info [master_of $master]
    set box [$inst getBBox]
    set box_area [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
    switch [dict get $info kind] {
        apart {
            dict incr apart cells
            dict set apart area [expr {[dict get $apart area] + [dict get $info area]}]
            if {[[$inst getMaster] isBlock] && [$inst isPlaced]} { set macro_area [expr {$macro_area + $box_area}] }
        }
        physical {
            dict incr physical cells
            dict set physical area [expr {[dict get $physical area] + [dict get $info area]}]
        }
        default {
            dict set final_cells [$inst getName] $master
            if {[$inst isPlaced]} { set placed_area [expr {$placed_area + $box_area}] }
        }
    }
}
dict set cells $final_stage $final_cells
set sequence [concat synthesis $stages]

# CLASSES

set class_order {
    {synthesized logic}   {}
    {scan flops}          {}
    {tie cells}           {}
    {spare cells}         {^spare_[a-z]+_[0-9]+_}
    {scan enable tree}    {^(scan_en_(n_)?buf_[0-9]+_[0-9]+|scan_en_inv)$}
    {scan output muxes}   {^scan_out_mux_[0-9]+$}
    {lockup latches}      {^scan_lockup_(tie_)?[0-9]+$}
    {rebuffer}            {^rebuffer[0-9]+$}
    {fanout}              {^fanout[0-9]+$}
    {load_slew}           {^load_slew[0-9]+$}
    {max_cap}             {^max_cap[0-9]+$}
    {max_length}          {^max_length[0-9]+$}
    {wire}                {^wire[0-9]+$}
    {split}               {^split[0-9]+$}
    {port buffers}        {^(input|output)[0-9]+$}
    {clone}               {^clone([0-9]+$|_[0-9]+_)}
    {remap}               {^remap[0-9]+$}
    {clock tree}          {^(clkbuf_|clkload[0-9]+$)}
    {SRAM clock branch}   {^sram_clk_}
    {hold buffers}        {^hold[0-9]+$}
    {latch read skew}     {^latch_skew[0-9]+$}
    {SRAM clock skew}     {^sram_skew[0-9]+$}
    {setup skew}          {^setup_skew[0-9]+$}
    {antenna diodes}      {}
    {resizing}            {}
    {synthesis buffers removed} {}
    {synthesis gates removed}   {}
}
set class_names [dict keys $class_order]

# A cell made after synthesis must match exactly one rule. Tie cells are
# named after the flop or macro they drive, with a count behind.
proc classes_of {name master} {
    global class_order
    set info [master_of $master]
    set found {}
    dict for {class pattern} $class_order {
        if {$pattern ne "" && [regexp $pattern $name]} { lappend found $class }
    }
    if {[dict get $info kind] eq "tie" && [regexp {^(.+)_[0-9]+$} $name -> load] && [$::block findInst $load] ne "NULL"} {
        lappend found {tie cells}
    }
    if {[dict get $info kind] eq "antenna"} { lappend found {antenna diodes} }
    return $found
}

# LIFETIMES

# A cell is born at the first stage of its last unbroken run of stages. Cells
# born after synthesis count at their routed size under the class of their
# name, and those removed again add nothing. A synthesized cell that changes
# master is resized by the stage that changed it, except at the scan swap.
set born {}
set previous {}
set removed {}
foreach stage $sequence {
    set stage_cells [dict get $cells $stage]
    dict for {name master} $stage_cells {
        if {![dict exists $previous $name]} { dict set born $name $stage }
    }
    dict for {name master} $previous {
        if {![dict exists $stage_cells $name] && [dict get $born $name] eq "synthesis" && ![dict exists $removed $name]} {
            dict set removed $name $stage
        }
    }
    set previous $stage_cells
}

proc add_row {class stage count area} {
    global rows
    set key [list $class $stage]
    if {![dict exists $rows $key]} { dict set rows $key [dict create cells 0 area 0.0] }
    dict set rows $key cells [expr {[dict get $rows $key cells] + $count}]
    dict set rows $key area [expr {[dict get $rows $key area] + $area}]
}

set rows {}
set touched {}
set unclassified {}
set ambiguous {}
set synthesized_area 0.0
dict for {name master} $synthesized {
    set synthesized_area [expr {$synthesized_area + [area_of $master]}]
}

dict for {name master} $final_cells {
    set birth [dict get $born $name]
    if {$birth ne "synthesis"} {
        set found [classes_of $name $master]
        if {[llength $found] == 0} {
            lappend unclassified "$name ($master)"
            continue
        }
        if {[llength $found] > 1} {
            lappend ambiguous "$name ([join $found {, }])"
            continue
        }
        add_row [lindex $found 0] $birth 1 [area_of $master]
        continue
    }
    set last [dict get $cells $birth $name]
    foreach stage [lrange $sequence [expr {[lsearch $sequence $birth] + 1}] end] {
        set now [dict get $cells $stage $name]
        if {$now eq $last} continue
        set change [expr {[area_of $now] - [area_of $last]}]
        set class [expr {[dict get [master_of $now] scan] && ![dict get [master_of $last] scan] ? {scan flops} : {resizing}}]
        add_row $class $stage 0 $change
        dict incr touched [list $class $stage]
        set last $now
    }
}

dict for {name stage} $removed {
    set master [dict get $synthesized $name]
    set class [expr {[dict get [master_of $master] buffer] ? {synthesis buffers removed} : {synthesis gates removed}}]
    add_row $class $stage -1 [expr {-[area_of $master]}]
}

# INVENTORY OF EACH STAGE

proc stage_class {name master} {
    global born_at
    if {[dict get $born_at $name] eq "synthesis"} {
        return [expr {[dict get [master_of $master] scan] ? {scan flops} : {synthesized logic}}]
    }
    set found [classes_of $name $master]
    expr {[llength $found] == 1 ? [lindex $found 0] : "unclassified"}
}

set inventory {}
set born_at {}
set previous {}
foreach stage $sequence {
    set stage_cells [dict get $cells $stage]
    dict for {name master} $stage_cells {
        if {![dict exists $previous $name]} { dict set born_at $name $stage }
        set class [stage_class $name $master]
        set key [list $stage $class]
        dict incr inventory_cells $key
        if {![dict exists $inventory $key]} { dict set inventory $key 0.0 }
        dict set inventory $key [expr {[dict get $inventory $key] + [area_of $master]}]
    }
    set previous $stage_cells
}

# TOTALS

set total_cells [dict size $final_cells]
set class_area 0.0
set row_area $synthesized_area
set row_cells [dict size $synthesized]
foreach class $class_names {
    set key [list $final_stage $class]
    if {[dict exists $inventory $key]} { set class_area [expr {$class_area + [dict get $inventory $key]}] }
}
dict for {key row} $rows {
    set row_area [expr {$row_area + [dict get $row area]}]
    incr row_cells [dict get $row cells]
}
set growth [expr {$placed_area - $synthesized_area}]

# Design area of the router's own report, standard cells and macros,
# rounded to a square micron.
set reported ""
set total_report [open $::env(AREA_TOTAL_REPORT)]
regexp {Design area ([0-9.]+) u} [read $total_report] -> reported
close $total_report
if {$reported eq ""} { error "no design area in $::env(AREA_TOTAL_REPORT)" }

# REPORT

set out [open $report_file w]
proc line {text} {
    puts $::out $text
}
proc share {area} {
    format "%.1f" [expr {100.0 * $area / $::growth}]
}
set rule [string repeat - 96]

line "Placed standard cell area of $design by cause, from synthesis"
line ""
line [format "%-28s %8s %12s %8s  %s" class cells "area um2" growth% stages]
line $rule
line [format "%-28s %8d %12.1f %8s  %s" {synthesized netlist} [dict size $synthesized] $synthesized_area - synthesis]
foreach class $class_names {
    set count 0
    set area 0.0
    set where {}
    set changed_cells 0
    foreach stage $stages {
        set key [list $class $stage]
        if {![dict exists $rows $key]} continue
        incr count [dict get $rows $key cells]
        set area [expr {$area + [dict get $rows $key area]}]
        if {[dict exists $touched $key]} { incr changed_cells [dict get $touched $key] }
        lappend where $stage
    }
    if {![llength $where]} continue
    set shown [expr {$changed_cells ? "($changed_cells)" : $count}]
    line [format "%-28s %8s %12.1f %8s  %s" $class $shown $area [share $area] [join $where { }]]
}
line $rule
line [format "%-28s %8d %12.1f %8s  %s" {placed standard cells} $total_cells $placed_area - $final_stage]
line [format "%-28s %8d %12.1f %8s  %s" {growth from synthesis} [expr {$total_cells - [dict size $synthesized]}] $growth 100.0 \
    [format "%+.1f%% on synthesis" [expr {100.0 * $growth / $synthesized_area}]]]
line [format "%-28s %8d %12.1f %8s  %s" {fill and physical, apart} [dict get $physical cells] [dict get $physical area] - $final_stage]
line [format "%-28s %8d %12.1f %8s  %s" {pads and macros, apart} [dict get $apart cells] [dict get $apart area] - $final_stage]
line ""
line "Cells added after synthesis count at their routed size, under the stage that"
line "made them. Counts in brackets are changes of master of synthesized cells, and"
line "removed cells count negative."
line ""
line "By stage"
line ""
line [format "%-12s %-28s %8s %12s %8s" stage class cells "area um2" growth%]
line $rule
foreach stage $stages {
    foreach class $class_names {
        set key [list $class $stage]
        if {![dict exists $rows $key]} continue
        set count [dict get $rows $key cells]
        if {[dict exists $touched $key]} { set count "([dict get $touched $key])" }
        set area [dict get $rows $key area]
        line [format "%-12s %-28s %8s %12.1f %8s" $stage $class $count $area [share $area]]
    }
}
line ""
line "Cells present at each stage"
line ""
line [format "%-12s %-28s %8s %12s" stage class cells "area um2"]
line $rule
foreach stage $sequence {
    foreach class [concat $class_names unclassified] {
        set key [list $stage $class]
        if {![dict exists $inventory $key]} continue
        line [format "%-12s %-28s %8d %12.1f" $stage $class [dict get $inventory_cells $key] [dict get $inventory $key]]
    }
}
close $out
puts [format "synthesized standard cells %d, %.1f um^2" [dict size $synthesized] $synthesized_area]
puts [format "placed standard cells %d, %.1f um^2, growth %.1f um^2" $total_cells $placed_area $growth]
puts [format "classes %.1f um^2, rows from synthesis %.1f um^2 in %d cells" $class_area $row_area $row_cells]
puts [format "design area %.1f um^2 with macros, reported %s um^2" [expr {$placed_area + $macro_area}] $reported]
puts "report $report_file"

# CHECKS

set failures 0
if {[llength $unclassified]} {
    puts "FAIL area_breakdown unclassified [llength $unclassified]: [lrange $unclassified 0 9]"
    incr failures
}
if {[llength $ambiguous]} {
    puts "FAIL area_breakdown ambiguous [llength $ambiguous]: [lrange $ambiguous 0 9]"
    incr failures
}
if {!$failures} {
    if {abs($class_area - $placed_area) > 0.01 || abs($row_area - $placed_area) > 0.01 || $row_cells != $total_cells} {
        puts [format "FAIL area_breakdown sum %.2f um^2 by class, %.2f um^2 and %d cells by cause, against %.2f um^2 and %d cells placed" \
            $class_area $row_area $row_cells $placed_area $total_cells]
        incr failures
    }
}
if {abs($placed_area + $macro_area - $reported) > 1.0} {
    puts [format "FAIL area_breakdown total %.1f um^2 placed with macros, %s um^2 reported" [expr {$placed_area + $macro_area}] $reported]
    incr failures
}
if {$failures} { exit 1 }
puts [format "PASS area_breakdown %d cells, %.1f um^2, growth %.1f um^2 in %d classes" \
    $total_cells $placed_area $growth [llength [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]]]
