read_db $::env(CASE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

# A delay cell in front of the D pin of every scan flop, named as hold
# repair names its own, as a hold repair run away would leave them.
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set number 100000
set added 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set data [$inst findITerm D]
    set net [$data getNet]
    if {$net eq "NULL"} continue
    while {[$block findInst hold$number] ne "NULL"} { incr number }
    set buffer [odb::dbInst_create $block $delay hold$number]
    set delayed [odb::dbNet_create $block hold_net_$number]
    $data disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $delayed
    $data connect $delayed
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr added
}
puts "delay cells added: $added"

remove_fillers
detailed_placement
check_placement
write_db $::env(CASE_OUTPUT)
