source flow/settings.tcl
source flow/views.tcl
source flow/spare_cells.tcl
set results $::env(DESIGN_DIR)

read_corner_views
read_db $results/6_place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# SRAM CLOCK PINS

# The SRAM clock pins leave core_clk while the register trees are built, and
# get a branch of their own from the root afterwards.
set core_clock [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set sram_pins {}
foreach iterm [loads_of $core_clock] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins [list [$iterm getInst] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins: [llength $sram_pins]"

# REGISTER TREES

# Buffers only, so that the falling-edge inverters below can be traced to the
# pad. The latch arrays' word gates sit behind an inverter and a gating cell,
# so their latches come about 0.8 ns after the registers, and a read out of a
# latch has half a cycle. The tree may skew registers by up to 10% of the
# period where that pays on such paths.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr none -no_inverters \
    -useful_skew 0.75
set_propagated_clock [all_clocks]

# INVERTED BRANCHES

# The tree builder hangs a clock inverter on a leaf of its tree, so the
# falling-edge tck registers behind it came a nanosecond late and tdo missed
# its budget. Each such inverter is fed from the clock's pad net, moves to its
# registers and is upsized.
# Spare inverters have no output net and are left out by the spare list.
set strong_inverter [$db findMaster sg13g2_inv_4]
set spares [dict create]
foreach row [read_spare_list $results/spares.csv] { dict set spares [lindex $row 2] 1 }
set inverters [lmap inst [$block getInsts] {
    expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] && ![dict exists $spares [$inst getName]] ?
        [$inst getName] : [continue]}
}]
foreach name $inverters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set loads [loads_of [output_of $inst]]
    if {![llength $loads]} continue
    set sum_x 0
    set sum_y 0
    set clock_loads 1
    foreach iterm $loads {
        if {[[$iterm getMTerm] getName] ne "CLK"} { set clock_loads 0; break }
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    if {!$clock_loads} continue
    set source [[$inst findITerm A] getNet]
    while {1} {
        set driver [[driver_of $source] getInst]
        if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set source [[$driver findITerm A] getNet]
    }
    set old_net [[$inst findITerm A] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $source
    $inst swapMaster $strong_inverter

    # The tree buffers that fed only this inverter go with it.
    while {$old_net ne $source && ![llength [loads_of $old_net]]} {
        set driver [driver_of $old_net]
        if {$driver eq ""} break
        set buffer [$driver getInst]
        if {![regexp {^sg13g2_(buf|inv)_} [[$buffer getMaster] getName]]} break
        set next_net [[$buffer findITerm A] getNet]
        puts "clock buffer [$buffer getName] left without loads, removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        set old_net $next_net
    }
    $inst setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    puts "clock inverter [$inst getName] moved to its [llength $loads] registers"
}

# The root is where the trunk from the South pad first branches.
set root_net $core_clock
while {[llength [loads_of $root_net]] == 1} {
    set next [[lindex [loads_of $root_net] 0] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$next getMaster] getName]]} break
    set root_net [output_of $next]
}
set root_cell [[driver_of $root_net] getInst]
lassign [$root_cell getLocation] root_x root_y
set core [$block getCoreArea]
puts [format "core_clk root %s at (%.1f, %.1f) um, core centre (%.1f, %.1f) um" [$root_net getName] \
    [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y] \
    [ord::dbu_to_microns [expr {([$core xMin] + [$core xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]]

# SRAM BRANCH

# Head at the root, a buffer for each band of four macros and one beside each
# macro's clock pins. It is shorter than the register tree, so the macros
# are clocked ahead of the registers.
proc add_buffer {master name input x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $net
}

set head [add_buffer [lindex $sram_branch_cells 0] sram_clk_head $root_net $root_x $root_y]
set macros [lsort -unique [lmap pin $sram_pins {lindex $pin 0}]]
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
for {set band 0} {$band < 3} {incr band} {
    set members [lrange $macros [expr {4 * $band}] [expr {4 * $band + 3}]]
    set sum_x 0
    set sum_y 0
    set places {}
    foreach macro $members {
        set box [[$macro findITerm A_CLK] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        # just outside the macro edge that holds the pin
        set macro_box [$macro getBBox]
        set step [ord::microns_to_dbu [expr {$macro_halo + 2.0}]]
        if {[$box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$box yMax]} {
            set y [expr {[$macro_box yMin] - $step}]
        } else {
            set y [expr {[$macro_box yMax] + $step}]
        }
        lappend places [list $macro $x $y]
        incr sum_x $x
        incr sum_y $y
    }
    set band_net [add_buffer [lindex $sram_branch_cells 1] sram_clk_band_$band $head \
        [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
    foreach place $places {
        lassign $place macro x y
        set name sram_clk_[lindex [split [$macro getName] .] end-1]
        set net [add_buffer [lindex $sram_branch_cells 2] $name $band_net $x $y]
        foreach pin $sram_pins {
            if {[lindex $pin 0] eq $macro} { [$macro findITerm [lindex $pin 1]] connect $net }
        }
    }
}
detailed_placement

# TIMING WITH THE TREE

# Port budgets follow the tree from here on.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# SRAM LEAD

# Mean late arrival of a clock's rising edge at its registers, every tenth
# register sampled, SRAMs left out.
proc register_arrival {clock corner} {
    set total 0.0
    set count 0
    set index 0
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[incr index] % 10 || [string match *u_macro* [get_full_name $pin]]} continue
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set late [lindex [regexp -inline "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text] 1]
        if {$late eq ""} continue
        set total [expr {$total + $late}]
        incr count
    }
    expr {$count ? $total / $count : 0.0}
}

proc sram_arrival {corner} {
    set total 0.0
    set pins [get_pins *u_macro/A_CLK]
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set total [expr {$total + [lindex [regexp -inline {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text] 1]}]
    }
    expr {$total / [llength $pins]}
}

# The branch head is moved up the trunk, one upright net at a time, to the
# tap that gives the lead nearest sram_clock_lead at the slow corner.
set taps {}
set net $root_net
set inverted 0
while {1} {
    if {!$inverted} { lappend taps $net }
    set cell [[driver_of $net] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$cell getMaster] getName] -> kind]} break
    if {$kind eq "inv"} { set inverted [expr {!$inverted}] }
    set net [[$cell findITerm A] getNet]
}
set head_input [[$block findInst sram_clk_head] findITerm A]
set best ""
foreach tap $taps {
    $head_input disconnect
    $head_input connect $tap
    estimate_parasitics -placement
    set lead [expr {[register_arrival core_clk slow] - [sram_arrival slow]}]
    puts [format "SRAM branch on %s: lead %.3f ns" [$tap getName] $lead]
    if {$best eq "" || abs($lead - $sram_clock_lead) < abs($best_lead - $sram_clock_lead)} {
        set best $tap
        set best_lead $lead
    }
}
$head_input disconnect
$head_input connect $best
estimate_parasitics -placement
puts [format "SRAM branch taps %s, lead %.3f ns" [$best getName] $best_lead]

# EARLY WORD GATES

# A read out of a latch array has the half cycle after its word opens, and
# the word gate's inverter and gating cell put the latches about 0.8 ns behind
# the registers. For the units in early_word_gate_units, whose read paths are
# long and whose data into the latches has time to spare, each array's clock
# inverter is moved up the tree to the tap whose latch arrival lies nearest
# the registers' mean arrival at the slow corner.
proc latch_arrival {gates corner} {
    set total 0.0
    set count 0
    foreach gate $gates {
        set latch_pin [lindex [loads_of [[$gate findITerm GCLK] getNet]] 0]
        while {[[[$latch_pin getInst] getMaster] getName] ne "sg13g2_dlhrq_1"} {
            set latch_pin [lindex [loads_of [output_of [$latch_pin getInst]]] 0]
        }
        set name "[[$latch_pin getInst] getName]/GATE"
        with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_pins $name]}
        set late [lindex [regexp -inline {\(core_clk v\) r [-0-9.]+:([-0-9.]+)} $text] 1]
        if {$late eq ""} { error "no falling core_clk arrival at $name" }
        set total [expr {$total + $late - [get_property [get_clocks core_clk] period] / 2.0}]
        incr count
    }
    expr {$total / $count}
}

set register_mean [register_arrival core_clk slow]
foreach unit $early_word_gate_units {
    set gates_of [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        if {![string match "$unit.*.g_word*.u_gate.u_cell" [$inst getName]]} continue
        set driver [[driver_of [[$inst findITerm CLK] getNet]] getInst]
        while {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set driver [[driver_of [[$driver findITerm A] getNet]] getInst]
        }
        if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
            error "word gate [$inst getName] is not behind an inverter"
        }
        dict lappend gates_of [$driver getName] $inst
    }
    dict for {name gates} $gates_of {
        set inverter [$block findInst $name]
        set input [$inverter findITerm A]
        set start [$input getNet]
        set taps {}
        set net $start
        while {1} {
            lappend taps $net
            set cell [[driver_of $net] getInst]
            if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} break
            set net [[$cell findITerm A] getNet]
        }
        set best ""
        foreach tap $taps {
            $input disconnect
            $input connect $tap
            estimate_parasitics -placement
            set behind [expr {[latch_arrival $gates slow] - $register_mean}]
            if {$best eq "" || abs($behind) < abs($best_behind)} {
                set best $tap
                set best_behind $behind
            }
            if {$tap eq $start} { set start_behind $behind }
        }
        $input disconnect
        $input connect $best
        set old_net $start
        while {$old_net ne $best && ![llength [loads_of $old_net]]} {
            set buffer [[driver_of $old_net] getInst]
            set next_net [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            set old_net $next_net
        }
        puts [format "word gates of %s: inverter %s on %s, latches %.3f ns behind the registers, %.3f before" \
            $unit [$inverter getName] [$best getName] $best_behind $start_behind]
    }
}
estimate_parasitics -placement

report_clock_skew > $results/7_cts_skew.rpt
set latency_report [open $results/7_cts_latency.rpt w]
foreach corner {slow fast} {
    foreach clock {core_clk adc_clk spi_sclk tck} {
        puts $latency_report [format "%s %s mean register arrival %.3f" $corner $clock [register_arrival $clock $corner]]
    }
    foreach pin [get_pins *u_macro/A_CLK] {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set late [lindex [regexp -inline {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text] 1]
        puts $latency_report "$corner [get_full_name $pin] arrival $late"
    }
}
close $latency_report

# REPAIR

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

write_db $results/7_cts.odb
write_def $results/7_cts.def
