source flow/settings.tcl
source flow/views.tcl
set design $::env(METRIC_DESIGN)
set clock_pads {core_clk u_pad_core_clk adc_clk u_pad_adc_clk spi_sclk u_pad_spi_sclk tck u_pad_tck}

# DESIGN AND VIEWS

if {[file extension $design] eq ".def"} {
    read_layout_views
    read_def $design
} else {
    read_db $design
}
read_timing_views
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set block [ord::get_db_block]

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc histogram {values} {
    set counts [dict create]
    foreach value $values { dict incr counts $value }
    join [lmap key [lsort -integer [dict keys $counts]] {format "%d:%d" $key [dict get $counts $key]}] " "
}

# TREES

# Each tree is walked from its pad through buffers, inverters and clock
# gates. A cell that drives a register or macro pin is a leaf. The SRAM
# branch that the tree step adds by name is counted apart.
foreach {clock pad} $clock_pads {
    set queue [list [list [[[$block findInst $pad] findITerm p2c] getNet] 0]]
    set levels {}
    set masters [dict create]
    set leaf_masters [dict create]
    set fanouts {}
    set sram_cells 0
    set gates 0
    set register_pins 0
    set macro_pins 0
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net level
        set sinks 0
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_*lgcp* $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} continue
                incr gates
                lappend queue [list [output_of $inst] $level]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                if {[string match sram_clk_* [$inst getName]]} {
                    incr sram_cells
                } else {
                    lappend levels [expr {$level + 1}]
                    dict incr masters $master
                }
                set next [output_of $inst]
                if {$next ne ""} { lappend queue [list $next [expr {$level + 1}]] }
            } elseif {[[$inst getMaster] isBlock]} {
                incr macro_pins
                incr sinks
            } else {
                incr register_pins
                incr sinks
            }
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$sinks && $driver ne "" && ![string match sram_clk_* [$driver getName]]} {
            set master [[$driver getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend fanouts $sinks
                dict incr leaf_masters $master
            }
        }
    }
    set area 0.0
    dict for {master count} $masters {
        set cell [[ord::get_db] findMaster $master]
        set area [expr {$area + $count * [ord::dbu_to_microns [$cell getWidth]] * [ord::dbu_to_microns [$cell getHeight]]}]
    }
    puts [format "%s sinks %d registers, %d macro pins, %d clock gates" $clock $register_pins $macro_pins $gates]
    puts [format "%s tree cells %d (%.0f um2), leaf cells %d, SRAM branch %d" $clock \
        [llength $levels] $area [llength $fanouts] $sram_cells]
    puts "$clock cells by level [histogram $levels]"
    puts "$clock leaf fanout [histogram $fanouts]"
    foreach master [lsort [dict keys $masters]] {
        set count [dict get $masters $master]
        set leaves [expr {[dict exists $leaf_masters $master] ? [dict get $leaf_masters $master] : 0}]
        puts "$clock master $master cells $count leaves $leaves"
    }
}

# REGISTER CLOCK SLEW

# Worst rising slew at each register clock pin at the slow corner, in 10 ps
# bins, on wires estimated from placement.
foreach {clock pad} $clock_pads {
    set bins {}
    set worst 0.0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set slew [expr {1000.0 * [get_property $pin slew_max_rise]}]
        set worst [expr {max($worst, $slew)}]
        lappend bins [expr {10 * int($slew / 10)}]
    }
    puts [format "%s register clock slew worst %.1f ps, by 10 ps bin %s" $clock $worst [histogram $bins]]
}
