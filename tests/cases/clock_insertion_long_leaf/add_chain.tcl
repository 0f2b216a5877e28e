read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Search the adc_clk tree, breadth first through its buffers, for the first
# leaf buffer, whose input then goes through a chain of ten small buffers.
set pending [list [[[$block findInst u_pad_adc_clk] findITerm p2c] getNet]]
set leaf ""
while {$leaf eq "" && [llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {$output eq "NULL"} continue
        foreach sink [$output getITerms] {
            if {[[$sink getMTerm] getName] eq "CLK"} { set leaf $inst }
        }
        if {$leaf ne ""} break
        lappend pending $output
    }
}
if {$leaf eq ""} { error "no leaf buffer on the adc_clk tree" }

set input [$leaf findITerm A]
set net [$input getNet]
$input disconnect
set buffer [$db findMaster sg13g2_buf_1]
for {set i 0} {$i < 10} {incr i} {
    set inst [odb::dbInst_create $block $buffer long_leaf_$i]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block long_leaf_net_$i]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    $inst setLocation {*}[$leaf getLocation]
    $inst setPlacementStatus PLACED
}
$input connect $net
puts "ten buffers ahead of [$leaf getName]"

remove_fillers
detailed_placement
write_db $::env(CASE_OUTPUT)
