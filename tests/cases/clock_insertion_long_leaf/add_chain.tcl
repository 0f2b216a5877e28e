read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# Down the adc_clk tree along the first buffer of each net to a leaf, whose
# input then goes through a chain of ten small buffers.
set net [[[$block findInst u_pad_adc_clk] findITerm p2c] getNet]
set leaf ""
while {$leaf eq ""} {
    set next ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set next [$iterm getInst]
            break
        }
    }
    if {$next eq ""} { error "no buffer on [$net getName]" }
    set output [[$next findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK"} { set leaf $next }
    }
    set net $output
}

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
