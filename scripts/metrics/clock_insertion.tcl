source flow/settings.tcl
source flow/views.tcl
set design $::env(METRIC_DESIGN)
set spef $::env(METRIC_SPEF)
set insertion_limit $::env(ADC_INSERTION_LIMIT)
set fanout_limit $::env(CLOCK_FANOUT_LIMIT)
foreach limit [list $insertion_limit $fanout_limit] {
    if {![string is double -strict $limit]} { error "limit '$limit' is not a number" }
}
set clocks {core_clk adc_clk spi_sclk tck}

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
with_output_to_variable spef_log { read_spef $spef }
set block [ord::get_db_block]

set failures {}

# PARASITICS

# A SPEF written for another database names nets that this one lacks, and
# its figures belong to other wires. The reader reports the first thousand.
set stale [regexp -all {there is no net} $spef_log]
puts "SPEF nets missing from the design: [expr {$stale >= 1000 ? "1000 or more" : $stale}]"
if {$stale} { lappend failures "spef_stale $stale" }

# ARRIVALS

# Late arrival of the rising transition at each clock pin, less the time of
# the clock edge that caused it. The clocks have the default waveform, so a
# falling edge comes half a period in.
proc arrival_at {pin clock period} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) ([\^v])\) r ([-0-9.]+|---):([-0-9.]+|---)} $line -> name edge early late]
            && $name eq $clock && $late ne "---"} {
            return [expr {$late - ($edge eq "v" ? $period / 2.0 : 0.0)}]
        }
    }
    error "no arrival of $clock at [get_full_name $pin]"
}

proc spread {values} {
    set min [tcl::mathfunc::min {*}$values]
    set max [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $min $mean $max [expr {$max - $min}]
}

proc report_line {clock group values} {
    lassign [spread $values] min mean max skew
    puts [format "%-9s %-9s %5d %8.3f %8.3f %8.3f %8.3f" $clock $group [llength $values] $min $mean $max $skew]
}

puts [format "%-9s %-9s %5s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns skew_ns]
foreach clock $clocks {
    set period [get_property [get_clocks $clock] period]
    set registers {}
    set macros {}
    # registers and SRAMs apart
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [arrival_at $pin $clock $period]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
            lappend macros $arrival
        } else {
            lappend registers $arrival
        }
    }
    if {![llength $registers]} { error "no registers on $clock" }
    report_line $clock registers $registers
    if {[llength $macros]} {
        report_line $clock SRAMs $macros
        puts [format "%-9s SRAM lead %.3f ns on the mean register arrival, aim %.1f ns" $clock \
            [expr {[lindex [spread $registers] 1] - [lindex [spread $macros] 1]}] $sram_clock_lead]
    }
    if {$clock eq "adc_clk"} {
        set adc_insertion [lindex [spread [concat $registers $macros]] 2]
    }
}

# TREE FANOUT

# Every buffer, inverter and clock gate reached from a clock pad, and the pins
# it drives. A leaf drives at least one pin outside the tree.
proc tree_cell {inst} {
    regexp {^sg13g2_(buf|inv|dlygate|[a-z]*lgcp)} [[$inst getMaster] getName]
}

puts [format "%-9s %6s %6s %10s %10s %8s" clock cells leaves max_fanout leaf_max no_load]
set over {}
foreach clock $clocks {
    set pad [$block findInst u_pad_$clock]
    if {$pad eq "NULL"} { error "no pad for $clock" }
    set pending [list [[$pad findITerm p2c] getNet]]
    set cells 0
    set leaves 0
    set max_fanout 0
    set leaf_max 0
    set unloaded 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set fanout 0
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {[tree_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
                }
            } else {
                set leaf 1
            }
        }
        # fanout of the driving tree cell
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![tree_cell $driver]} continue
        incr cells
        if {$fanout == 0} { incr unloaded }
        if {$fanout > $max_fanout} { set max_fanout $fanout }
        if {$leaf} {
            incr leaves
            if {$fanout > $leaf_max} { set leaf_max $fanout }
        }
        if {$fanout > $fanout_limit} { lappend over "[$driver getName] $fanout" }
    }
    puts [format "%-9s %6d %6d %10d %10d %8d" $clock $cells $leaves $max_fanout $leaf_max $unloaded]
    if {$unloaded} { lappend failures "clock_buffer_no_load $clock $unloaded" }
}
foreach cell $over { puts "clock fanout over $fanout_limit: $cell" }
if {[llength $over]} { lappend failures "clock_fanout [llength $over]" }

# VERDICT

puts [format "adc_clk insertion %.3f ns, limit %s ns" $adc_insertion $insertion_limit]
if {$adc_insertion >= $insertion_limit} { lappend failures [format "adc_clk_insertion %.3f" $adc_insertion] }
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts [format "PASS clock_insertion adc_clk %.3f ns, fanout at most %s" $adc_insertion $fanout_limit]
