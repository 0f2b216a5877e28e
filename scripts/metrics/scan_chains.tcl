source flow/settings.tcl
source flow/views.tcl
set design $::env(METRIC_DESIGN)
set flow_report $::env(SCAN_CHAINS_REPORT)
set chain_count 6
set length_spread 2

# DESIGN

if {[file extension $design] eq ".def"} {
    read_layout_views
    read_def $design
} else {
    read_db $design
}
set block [ord::get_db_block]

# NETS AND REPEATERS

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc net_of {inst pin} {
    [$inst findITerm $pin] getNet
}

proc pad_net {pad pin} {
    set inst [$::block findInst $pad]
    if {$inst eq "NULL"} { error "no pad $pad" }
    net_of $inst $pin
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

proc is_latch {inst} {
    regexp {^sg13g2_dl[lh]} [[$inst getMaster] getName]
}

# Buffers, delay cells and inverters carry a chain link; hold and setup repair
# put them there.
proc repeater_kind {inst} {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return buffer }
    if {[string match sg13g2_inv_* $master]} { return inverter }
    return ""
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# driver behind the repeaters
proc source_of {net} {
    set inverted 0
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return [list NULL $inverted] }
        set inst [$driver getInst]
        set kind [repeater_kind $inst]
        if {$kind eq ""} { return [list $driver $inverted] }
        if {$kind eq "inverter"} { set inverted [expr {!$inverted}] }
        set net [net_of $inst A]
    }
}

# loads behind the repeaters
proc loads_of {net} {
    set loads {}
    set pending [list $net 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [repeater_kind $inst]
            if {$kind eq ""} {
                lappend loads [list $iterm $inverted]
                continue
            }
            set output [repeater_output $inst]
            if {$output eq "NULL"} continue
            lappend pending $output [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        }
    }
    return $loads
}

# CLOCK DOMAINS

# A clock pin's domain is the pad behind it, through the tree and the clock
# gates, and its edge flips at every inversion.
proc clock_of {net} {
    global clock_memo
    set name [$net getName]
    if {[info exists clock_memo($name)]} { return $clock_memo($name) }
    lassign [source_of $net] driver inverted
    if {$driver eq "NULL"} { error "clock net $name has no driver" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_IOPadIn"} {
        set result [list [string range [$inst getName] 6 end] rise]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
        set result [clock_of [net_of $inst CLK]]
    } else {
        error "clock net $name is driven by $master"
    }
    if {$inverted} {
        set result [list [lindex $result 0] [expr {[lindex $result 1] eq "rise" ? "fall" : "rise"}]]
    }
    set clock_memo($name) $result
    return $result
}

# SCAN OUTPUTS

# Each scan output leaves through a mux that test_mode switches to its A1
# input, the chain end.
set test_mode [lindex [source_of [pad_net u_pad_test_mode p2c]] 0]
set chain_ends {}
for {set i 0} {$i < $chain_count} {incr i} {
    lassign [source_of [pad_net u_pad_afe_ctrl_$i c2p]] driver inverted
    set mux [$driver getInst]
    if {$inverted || ![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
        error "afe_ctrl\[$i\] is not driven by a mux"
    }
    set select [lindex [source_of [net_of $mux S]] 0]
    if {[$select getInst] ne [$test_mode getInst]} { error "the afe_ctrl\[$i\] mux is not switched by test_mode" }
    dict set chain_ends [$mux getName] $i
}

# CHAINS

# The next element of a chain is the one scan input among the loads: an SCD
# pin, a scan output mux, or the D pin of a latch that feeds one of these.
proc scan_input_kind {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [is_scan_flop $inst]} { return flop }
    if {$pin eq "A1" && [dict exists $::chain_ends [$inst getName]]} { return end }
    return ""
}

proc links_of {net} {
    set links {}
    foreach load [loads_of $net] {
        lassign $load iterm inverted
        set kind [scan_input_kind $iterm]
        set inst [$iterm getInst]
        if {$kind eq "" && [[$iterm getMTerm] getName] eq "D" && [is_latch $inst]} {
            foreach next [loads_of [net_of $inst Q]] {
                if {[scan_input_kind [lindex $next 0]] ne ""} { set kind lockup }
            }
        }
        if {$kind ne ""} { lappend links [list $kind $inst $inverted] }
    }
    return $links
}

set problems {}
proc problem {check text} {
    lappend ::problems $check
    puts "$check: $text"
}

set visited {}
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
    # from the scan input pad to a scan output mux
    set net [pad_net u_pad_adc_b_data_$i p2c]
    set elements {}
    set scan_out ""
    while {1} {
        set links [links_of $net]
        if {[llength $links] != 1} {
            problem chain_breaks "chain $i has [llength $links] links after [llength $elements] elements"
            break
        }
        lassign [lindex $links 0] kind inst inverted
        if {$inverted} {
            problem inverted_links "chain $i is inverted before [$inst getName]"
        }
        if {$kind eq "end"} {
            set scan_out [dict get $chain_ends [$inst getName]]
            break
        }
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            problem chain_loops "chain $i comes back to $name"
            break
        }
        dict set visited $name $i
        # A latch open while its clock is high counts as one on the inverted
        # clock, open while low.
        if {$kind eq "flop"} {
            lassign [clock_of [net_of $inst CLK]] domain edge
        } elseif {[$inst findITerm GATE_N] ne "NULL"} {
            lassign [clock_of [net_of $inst GATE_N]] domain edge
        } else {
            lassign [clock_of [net_of $inst GATE]] domain edge
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        lappend elements [list $kind $name $domain $edge]
        set net [net_of $inst Q]
    }
    if {$scan_out ne "" && $scan_out ne $i} {
        problem scan_outputs "chain $i from adc_b_data\[$i\] ends at afe_ctrl\[$scan_out\]"
    }
    lappend chains $elements
}

# LENGTHS

set lengths {}
for {set i 0} {$i < $chain_count} {incr i} {
    set elements [lindex $chains $i]
    set flops [llength [lsearch -all -index 0 $elements flop]]
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    set domains {}
    foreach element $elements {
        if {[lindex $element 0] eq "flop"} { dict incr domains [lindex $element 2] }
    }
    puts "chain $i adc_b_data\[$i\] to afe_ctrl\[$i\]: flops $flops lockups $lockups domains {$domains}"
    lappend lengths $flops
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
puts "chain lengths [join $lengths " "], spread $spread"
if {$spread > $length_spread} { problem length_spread "lengths differ by $spread flops" }

# LOCKUPS

# A change of clock needs one lockup latch, open while the launching clock is
# low. Within one clock the falling edge may lead the rising edge without
# one, but not follow it.
set missing 0
set misclocked 0
set extra 0
set lockup_count 0
for {set i 0} {$i < $chain_count} {incr i} {
    set previous ""
    set between {}
    foreach element [lindex $chains $i] {
        lassign $element kind name domain edge
        if {$kind eq "lockup"} {
            lappend between $element
            incr lockup_count
            continue
        }
        if {$previous ne ""} {
            lassign $previous - previous_name previous_domain previous_edge
            set needed [expr {$domain ne $previous_domain || ($previous_edge eq "rise" && $edge eq "fall")}]
            if {$needed && [llength $between] != 1} {
                incr missing
                problem lockups_missing "chain $i, $previous_name $previous_domain/$previous_edge to $name $domain/$edge"
            } elseif {!$needed && [llength $between]} {
                incr extra
                puts "lockup not needed: chain $i, [lindex $between 0 1] between two $domain/$edge flops"
            }
            foreach lockup $between {
                if {[lrange $lockup 2 3] ne [list $previous_domain $previous_edge]} {
                    incr misclocked
                    problem lockups_misclocked "chain $i, [lindex $lockup 1] on [join [lrange $lockup 2 3] /] after a $previous_domain/$previous_edge flop"
                }
            }
        }
        set previous $element
        set between {}
    }
}
puts "lockup latches $lockup_count, missing $missing, on the wrong clock $misclocked, not needed $extra"

# SYNCHRONIZERS

# A chain may pass through the first stage of a two-flop synchronizer, which
# its second stage follows, but must not end on one, where scan_out would
# carry the metastable stage. The first stage is the register named stage1_q
# in every synchronizer, the reset synchronizers included.
set first_stages 0
set chain_ends 0
foreach name [dict keys $visited] {
    if {[regexp {(^|\.)stage1_q(\$|\\\[|$)} $name]} { incr first_stages }
}
for {set i 0} {$i < $chain_count} {incr i} {
    set last {}
    foreach element [lindex $chains $i] {
        if {[lindex $element 0] eq "flop"} { set last [lindex $element 1] }
    }
    if {[regexp {(^|\.)stage1_q(\$|\\\[|$)} $last]} {
        incr chain_ends
        problem synchronizer_ends "chain $i ends on $last"
    }
}
puts "synchronizer first stages on the chains: $first_stages, at a chain end: $chain_ends"

# EVERY SCAN FLOP ONCE

set scan_flops 0
set unchained {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr scan_flops
    if {![dict exists $visited [$inst getName]]} { lappend unchained [$inst getName] }
}
puts "scan flops $scan_flops, on chains [expr {$scan_flops - [llength $unchained]}]"
foreach name $unchained {
    problem unchained_flops $name
}

# AGAINST THE FLOW'S REPORT

# chains as the stitching listed them
set flow_chains {}
set index -1
set file [open $flow_report]
while {[gets $file line] >= 0} {
    if {[regexp {^chain ([0-9]+) } $line -> index]} {
        dict set flow_chains $index {}
    } elseif {$index >= 0 && [regexp {^  (\S+) (flop|lockup) } $line -> name kind]} {
        dict lappend flow_chains $index [list $kind $name]
    }
}
close $file
if {[dict size $flow_chains] != $chain_count} {
    problem flow_report "$flow_report lists [dict size $flow_chains] chains"
}
for {set i 0} {$i < $chain_count} {incr i} {
    set found [lmap element [lindex $chains $i] {lrange $element 0 1}]
    set listed [expr {[dict exists $flow_chains $i] ? [dict get $flow_chains $i] : {}}]
    if {$found eq $listed} continue
    set position 0
    while {[lindex $found $position] eq [lindex $listed $position]} { incr position }
    problem flow_report "chain $i departs from the flow's list at element $position:\
        [lindex $found $position 1] in the layout, [lindex $listed $position 1] in the list"
}

# VERDICT

if {[llength $problems]} {
    set counts {}
    foreach check $problems { dict incr counts $check }
    dict for {check count} $counts { puts "FAIL $check $count" }
    exit 1
}
puts "PASS scan_chains $chain_count chains of [join $lengths " "] flops, $lockup_count lockups"
