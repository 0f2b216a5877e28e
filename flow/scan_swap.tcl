source flow/settings.tcl
set results $::env(DESIGN_DIR)

read_db $results/3_macros.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS

# Every flop becomes its scan twin under the same name, with the same nets and
# scan enable on SCE. SCD stays open until the chains are stitched after
# global placement.
set scan_enable [[[$block findInst $scan_enable_pad] findITerm p2c] getNet]
set twins {}
foreach {plain scan} $scan_swaps {
    dict set twins $plain [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK RESET}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [dict get $twins $master_name] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

# CLOCK GATES

# Synthesis ties the test enable of the clock gates that it adds low, which
# would stop the flops behind them in shift. Every gate whose test enable is
# tied low and that clocks scan flops takes scan_en instead. The word gates of
# the latch arrays clock latches alone and keep their tie, so that shift
# never opens a word.
set scan_masters [dict values $scan_swaps]
set tie_nets {}
set gated 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL"} { error "clock gate [$inst getName] has no test enable" }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || ![string match sg13g2_tielo* [$driver getName]]} continue
    set flops 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $scan_masters} { incr flops }
    }
    if {!$flops} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    lappend tie_nets $net
    incr gated
}

# Tie cells left without a load go with their nets.
set ties_removed 0
foreach net [lsort -unique $tie_nets] {
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
    incr ties_removed
}
puts "clock gates on scan_en: $gated, tie cells removed: $ties_removed"

write_db $results/4_scan.odb
write_def $results/4_scan.def
