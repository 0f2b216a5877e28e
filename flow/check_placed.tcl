source flow/settings.tcl
source flow/views.tcl
source flow/spare_cells.tcl
set design $::env(CHECK_DESIGN)
set sdc $::env(CHECK_SDC)
set report_file $::env(CHECK_REPORT)

if {[file extension $design] eq ".def"} {
    read_layout_views
    read_def $design
} else {
    read_db $design
}
read_timing_views
set block [ord::get_db_block]

set failures {}
set lines {}
proc record {check count names} {
    lappend ::lines [format "%-24s %6d  %s" $check $count [join [lrange $names 0 9] " "]]
    if {$count > 0} { lappend ::failures "$check $count" }
}

# CONSTRAINTS

# Every warning met while reading the SDC counts, an object that matches
# nothing and an exception with an empty list among them.
with_output_to_variable sdc_log { read_sdc $sdc }
set sdc_warnings [lsearch -all -inline -regexp [split $sdc_log \n] {WARNING|Warning}]
foreach line $sdc_warnings { puts $line }
record sdc_warnings [llength $sdc_warnings] {}

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
foreach line [split $setup_log \n] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} { lappend unconstrained $name }
}
set endpoint_count [llength $unconstrained]
regexp {There are (\d+) unconstrained endpoints} $setup_log -> endpoint_count
record unconstrained_endpoints $endpoint_count $unconstrained

# MACROS

set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set manufacturing_grid [[ord::get_db_tech] getManufacturingGrid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

set outside {}
set off_grid {}
set unplaced {}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend outside [$inst getName]
    }
    # The edge that faces a logic band lies on a row boundary, and that may be
    # the top edge of a macro whose height is not a whole number of rows.
    set on_sites [expr {([$box xMin] - [$core xMin]) % $site_width == 0}]
    set on_rows [expr {([$box yMin] - [$core yMin]) % $row_height == 0 || ([$box yMax] - [$core yMin]) % $row_height == 0}]
    set on_manufacturing_grid [expr {[$box xMin] % $manufacturing_grid == 0 && [$box yMin] % $manufacturing_grid == 0}]
    if {!($on_sites && $on_rows && $on_manufacturing_grid)} {
        lappend off_grid [$inst getName]
    }
}

set overlapping {}
set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
            && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend overlapping "[[lindex $macros $i] getName]/[[lindex $macros $j] getName]"
        }
    }
}

record macros_unplaced [llength $unplaced] $unplaced
record macros_outside_core [llength $outside] $outside
record macros_off_grid [llength $off_grid] $off_grid
record macros_overlapping [llength $overlapping] $overlapping

set placement_faults 0
if {[catch {check_placement -verbose} message]} {
    set placement_faults 1
    puts $message
}
record illegal_placement $placement_faults {}

# SUPPLIES

foreach net {VDD VSS} {
    set faults 0
    if {[catch {check_power_grid -net $net} message]} {
        set faults 1
        puts $message
    }
    record "power_grid_$net" $faults {}
}

set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
record open_supply_pins [llength $open_supplies] $open_supplies

# SPARES

# Every band needs spare islands, each spare must stand where the list puts
# it, fixed, with its inputs on tie cells (flop clocks on core_clk) and its
# outputs open.
set band_names [lsort -unique [concat [dict keys $band_units] $default_band]]
set islands [dict create]
foreach band $band_names { dict set islands $band {} }
set misplaced {}
set connected {}
foreach row [read_spare_list $::env(CHECK_SPARES)] {
    lassign $row band island name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "FIRM"
        || [$inst getLocation] ne [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]} {
        lappend misplaced $name
        continue
    }
    if {![dict exists $islands $band]} { dict set islands $band {} }
    dict lappend islands $band $island
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$master ne "sg13g2_tielo" && $net ne "NULL"} { lappend connected $name/$pin }
            continue
        }
        if {$net eq "NULL"} {
            lappend connected $name/$pin
        } elseif {$pin eq "CLK"} {
            if {$net ne [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]} { lappend connected $name/$pin }
        } elseif {![string match spare_*_low_* [$net getName]]} {
            lappend connected $name/$pin
        }
    }
}
set empty_bands {}
foreach band $band_names {
    set count [llength [lsort -unique [dict get $islands $band]]]
    lappend lines [format "%-24s %6d  %s" "spare islands $band" $count {}]
    if {!$count} { lappend empty_bands $band }
}
record bands_without_spares [llength $empty_bands] $empty_bands
record spares_misplaced [llength $misplaced] $misplaced
record spares_connected [llength $connected] $connected

# REPORT

set report [open $report_file w]
puts $report [format "%-24s %6s  %s" check faults first]
foreach line $lines { puts $report $line }
close $report
foreach line $lines { puts $line }

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures] > 0} { exit 1 }
puts "PASS placed design checks"
