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

write_db $results/4_scan.odb
write_def $results/4_scan.def
