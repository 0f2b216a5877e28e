source flow/settings.tcl
set results $::env(DESIGN_DIR)

read_db $results/6_global.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

# Follows a net back through buffers and inverters, and tells whether it was
# inverted on the way.
proc through_buffers {net} {
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [net_of [$driver getInst] A]
    }
    list $net $inverted
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CLOCK DOMAINS

# A register's domain is the clock pad behind its clock pin, and the edge
# flips at every inverter on the way.
proc clock_source {net} {
    global clock_memo
    set name [$net getName]
    if {[info exists clock_memo($name)]} { return $clock_memo($name) }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "clock net $name has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
        sg13g2_IOPadIn {
            set result [list [string range [$inst getName] 6 end] rise]
        }
        sg13g2_buf_* - sg13g2_dlygate* {
            set result [clock_source [net_of $inst A]]
        }
        sg13g2_inv_* {
            lassign [clock_source [net_of $inst A]] domain edge
            set result [list $domain [expr {$edge eq "rise" ? "fall" : "rise"}]]
        }
        sg13g2_slgcp_1 {
            set result [clock_source [net_of $inst CLK]]
        }
        default { error "clock net $name is driven by $master" }
    }
    set clock_memo($name) $result
    return $result
}

set scan_masters [dict values $scan_swaps]
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    lassign [clock_source [net_of $inst CLK]] domain edge
    lassign [centre $inst] x y
    lappend flops [list [$inst getName] $domain $edge $x $y]
}
set flop_count [llength $flops]

# SYNCHRONIZERS

# The first stage of a synchronizer is followed by its own second stage, so
# its output never feeds another flop and no chain ends on it.
set second_stage {}
foreach flop $flops {
    set name [lindex $flop 0]
    if {[regexp {^(.*)\.stage1_q(\$.*)?$} $name -> prefix]} {
        set partner {}
        foreach other $flops {
            if {[string equal -length [string length $prefix.stage2_q] $prefix.stage2_q [lindex $other 0]]} {
                lappend partner [lindex $other 0]
            }
        }
        if {[llength $partner] != 1} { error "no single second stage for $name" }
        dict set second_stage $name [lindex $partner 0]
    }
}
set followers [dict values $second_stage]

# Units are the pieces that ordering moves: a lone flop or a synchronizer.
set units {}
foreach flop $flops {
    lassign $flop name domain edge x y
    if {$name in $followers} continue
    set members [list $name]
    if {[dict exists $second_stage $name]} { lappend members [dict get $second_stage $name] }
    dict lappend units "$domain/$edge" [list $members $x $y]
}

# ORDER

# Serpentine from the top of the core down, in bands of band_height, with the
# direction along the rows turning in every band.
set band_height [ord::microns_to_dbu 20.0]
proc serpentine {items} {
    global band_height
    set keyed {}
    foreach item $items {
        lassign $item members x y
        set band [expr {-($y / $band_height)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc member_count {items} {
    set count 0
    foreach item $items { incr count [llength [lindex $item 0]] }
    return $count
}

# Small domains lead, falling-edge tck first so that it shifts ahead of the
# rising edge without a lockup. core_clk fills the rest in upright strips.
set chain_count 6
set small_domains {tck/fall tck/rise spi_sclk/rise adc_clk/rise}
foreach key [dict keys $units] {
    if {$key ni $small_domains && $key ne "core_clk/rise"} { error "unexpected clock domain $key" }
}
# Chains 1 to 5 begin on the adc_clk flop nearest their scan input, so that
# the input is timed in its own clock and needs no exception in normal
# operation. Chain 0 begins on tck and is bounded like any adc_clk to tck path.
set adc_units [dict get $units adc_clk/rise]
set starts {}
for {set i 1} {$i < $chain_count} {incr i} {
    lassign [centre [$block findInst u_pad_adc_b_data_$i]] pad_x pad_y
    set nearest ""
    foreach unit $adc_units {
        lassign $unit members x y
        if {[llength $members] != 1} continue
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $unit
            set nearest_distance $distance
        }
    }
    dict set starts $i $nearest
    set adc_units [lsearch -all -inline -not -exact $adc_units $nearest]
}
dict set units adc_clk/rise $adc_units

set lead {}
foreach key $small_domains {
    if {[dict exists $units $key]} { lappend lead {*}[serpentine [dict get $units $key]] }
}
set core_units [lsort -integer -index 1 [dict get $units core_clk/rise]]

set targets {}
for {set i 0} {$i < $chain_count} {incr i} {
    lappend targets [expr {$flop_count / $chain_count + ($i < $flop_count % $chain_count)}]
}

set chains {}
set pending $lead
for {set i 0} {$i < $chain_count} {incr i} {
    set target [lindex $targets $i]
    set chain {}
    if {[dict exists $starts $i]} { lappend chain [dict get $starts $i] }
    while {[llength $pending] && [member_count $chain] < $target} {
        lappend chain [lindex $pending 0]
        set pending [lrange $pending 1 end]
    }
    set strip {}
    while {[llength $core_units] && [member_count $chain] + [member_count $strip] < $target} {
        lappend strip [lindex $core_units 0]
        set core_units [lrange $core_units 1 end]
    }
    if {$i == $chain_count - 1} { lappend strip {*}$core_units }
    lappend chain {*}[serpentine $strip]
    lappend chains $chain
}
if {[llength $pending]} { error "small domains do not fit the chains" }

# STITCH

set dllrq [$db findMaster sg13g2_dllrq_1]
set tiehi [$db findMaster sg13g2_tiehi]
set mux [$db findMaster sg13g2_mux2_1]
set test_mode [net_of [$block findInst u_pad_test_mode] p2c]

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    return $net
}

proc place_near {inst anchor} {
    lassign [centre [$::block findInst $anchor]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set report [open $results/scan_chains.txt w]
set lockups {}
for {set i 0} {$i < $chain_count} {incr i} {
    set scan_in [net_of [$block findInst u_pad_adc_b_data_$i] p2c]
    set previous_net $scan_in
    set previous_domain ""
    set previous_clock ""
    set previous_name ""
    set order {}
    set domains {}
    foreach unit [lindex $chains $i] {
        foreach name [lindex $unit 0] {
            set inst [$block findInst $name]
            set clock_net [net_of $inst CLK]
            lassign [clock_source $clock_net] domain edge
            # A lockup latch, open while the last clock is low, holds the bit
            # across every change of clock.
            if {$previous_domain ne "" && $previous_domain ne $domain} {
                set index [llength $lockups]
                set latch [odb::dbInst_create $block $dllrq scan_lockup_$index]
                set tie [odb::dbInst_create $block $tiehi scan_lockup_tie_$index]
                set latch_out [new_net scan_lockup_q_$index]
                set tie_out [new_net scan_lockup_high_$index]
                [$latch findITerm D] connect $previous_net
                [$latch findITerm GATE_N] connect $previous_clock
                [$tie findITerm L_HI] connect $tie_out
                [$latch findITerm RESET_B] connect $tie_out
                [$latch findITerm Q] connect $latch_out
                place_near $latch $previous_name
                place_near $tie $previous_name
                lappend lockups [list scan_lockup_$index $i $previous_domain $domain]
                lappend order "scan_lockup_$index lockup $previous_domain"
                set previous_net $latch_out
            }
            set scd [$inst findITerm SCD]
            if {[$scd getNet] ne "NULL"} { $scd disconnect }
            $scd connect $previous_net
            lappend order "$name flop $domain/$edge"
            dict incr domains $domain
            set previous_net [net_of $inst Q]
            set previous_clock $clock_net
            set previous_domain $domain
            set previous_name $name
        }
    }
    if {[string match *.stage1_q* $previous_name]} { error "chain $i ends on a synchronizer's first stage" }

    # The test mux of the RTL was reduced to an AND with test_mode low, as
    # and2 with inverted test_mode or as nor2b with test_mode on A, so it is
    # rebuilt as a mux that puts the chain end on the pad in test mode.
    lassign [through_buffers [net_of [$block findInst u_pad_afe_ctrl_$i] c2p]] gate_net inverted
    set gate [[driver_of $gate_net] getInst]
    set gate_master [[$gate getMaster] getName]
    set functional ""
    if {$inverted} {
        error "afe_ctrl\[$i\] is not driven by an AND"
    } elseif {[string match sg13g2_and2_* $gate_master]} {
        set gate_pins {A B}
        foreach pin $gate_pins {
            set net [net_of $gate $pin]
            if {[lindex [through_buffers $net] 0] ne $test_mode} { set functional $net }
        }
    } elseif {[string match sg13g2_nor2b_* $gate_master]} {
        set gate_pins {A B_N}
        if {[through_buffers [net_of $gate A]] eq [list $test_mode 0]} { set functional [net_of $gate B_N] }
    } else {
        error "afe_ctrl\[$i\] is not driven by an AND"
    }
    if {$functional eq ""} { error "afe_ctrl\[$i\] has no functional input" }
    set select [odb::dbInst_create $block $mux scan_out_mux_$i]
    [$select findITerm A0] connect $functional
    [$select findITerm A1] connect $previous_net
    [$select findITerm S] connect $test_mode
    lassign [centre $gate] x y
    set gate_inputs {}
    foreach pin $gate_pins { lappend gate_inputs [net_of $gate $pin] }
    odb::dbInst_destroy $gate
    [$select findITerm X] connect $gate_net
    $select setLocation $x $y
    $select setPlacementStatus PLACED

    # Drop the inverted test_mode where nothing reads it any more.
    foreach unused $gate_inputs {
        while {$unused ne $test_mode && [llength [$unused getITerms]] == 1} {
            set source [[driver_of $unused] getInst]
            if {![regexp {^sg13g2_(inv|buf)_} [[$source getMaster] getName]]} break
            set upstream [net_of $source A]
            odb::dbInst_destroy $source
            odb::dbNet_destroy $unused
            set unused $upstream
        }
    }

    set length [llength [lsearch -all -index 1 $order flop]]
    puts $report "chain $i scan_in adc_b_data\[$i\] scan_out afe_ctrl\[$i\] flops $length lockups [expr {[llength $order] - $length}] domains {$domains}"
    foreach line $order { puts $report "  $line" }
    puts "chain $i: $length flops, domains $domains"
}
close $report
puts "lockup latches: [llength $lockups]"
foreach lockup $lockups { puts "  $lockup" }

# SCAN ENABLE TREE

# scan_en reaches every scan flop and clock gate, and in inverted form the
# word enables of the latch arrays. Every buffer and inverter that synthesis
# and placement put on it is taken out, and each polarity gets a tree of its
# own with at most eight loads on each buffer, the inverted one behind a
# single inverter.
set scan_enable [net_of [$block findInst $scan_enable_pad] p2c]
set enable_buffer [$db findMaster sg13g2_buf_4]
set enable_inverter [$db findMaster sg13g2_inv_4]
set sinks {}
set inverted_sinks {}
set old_buffers {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend old_buffers $inst
            lappend pending [net_of $inst X] $inverted
        } elseif {[string match sg13g2_inv_* $master]} {
            lappend old_buffers $inst
            lappend pending [net_of $inst Y] [expr {!$inverted}]
        } elseif {!$inverted} {
            lassign [centre $inst] x y
            lappend sinks [list $iterm $x $y]
        } elseif {[[$iterm getMTerm] getName] ne "SCE"} {
            lassign [centre $inst] x y
            lappend inverted_sinks [list $iterm $x $y]
        } else {
            error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
        }
    }
}
foreach sink [concat $sinks $inverted_sinks] {
    [lindex $sink 0] disconnect
}
foreach inst $old_buffers {
    set net [net_of $inst [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? "Y" : "X"}]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan_en sinks: [llength $sinks], inverted: [llength $inverted_sinks], old buffers removed: [llength $old_buffers]"

# Buffers in levels of eight, from the sinks up to the root net
proc build_tree {sinks root prefix} {
    set block [ord::get_db_block]
    set level 0
    set count 0
    while {[llength $sinks] > 8} {
        set ordered [serpentine $sinks]
        set parents {}
        for {set start 0} {$start < [llength $ordered]} {incr start 8} {
            set group [lrange $ordered $start [expr {$start + 7}]]
            set name ${prefix}_${level}_[llength $parents]
            set buffer [odb::dbInst_create $block $::enable_buffer $name]
            set net [new_net ${name}_out]
            [$buffer findITerm X] connect $net
            set sum_x 0
            set sum_y 0
            foreach sink $group {
                lassign $sink iterm x y
                $iterm connect $net
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend parents [list [$buffer findITerm A] $x $y]
            incr count
        }
        set sinks $parents
        incr level
    }
    foreach sink $sinks { [lindex $sink 0] connect $root }
    return [list $count $level]
}

if {[llength $inverted_sinks]} {
    set sum_x 0
    set sum_y 0
    foreach sink $inverted_sinks {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $inverted_sinks]}]
    set y [expr {$sum_y / [llength $inverted_sinks]}]
    set inverter [odb::dbInst_create $block $enable_inverter scan_en_inv]
    set inverted_net [new_net scan_en_inv_out]
    [$inverter findITerm Y] connect $inverted_net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lassign [build_tree $inverted_sinks $inverted_net scan_en_n_buf] count level
    puts "scan_en inverted tree: $count buffers in $level levels"
    lappend sinks [list [$inverter findITerm A] $x $y]
}
lassign [build_tree $sinks $scan_enable scan_en_buf] count level
puts "scan_en tree: $count buffers in $level levels"

write_db $results/6_stitch.odb
write_def $results/6_stitch.def
