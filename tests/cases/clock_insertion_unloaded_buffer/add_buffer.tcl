read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# A buffer on the tck pad net whose output drives nothing.
set net [[[$block findInst u_pad_tck] findITerm p2c] getNet]
set pad_box [[$block findInst u_pad_tck] getBBox]
set core [$block getCoreArea]
set inst [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] unloaded_clock_buffer]
[$inst findITerm A] connect $net
set output [odb::dbNet_create $block unloaded_clock_net]
$output setSigType CLOCK
[$inst findITerm X] connect $output
$inst setLocation [expr {[$core xMax] - 20000}] [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
$inst setPlacementStatus PLACED
puts "unloaded buffer on [$net getName]"

remove_fillers
detailed_placement
write_db $::env(CASE_OUTPUT)
