set design $::env(SPARE_DESIGN)
set output $::env(SPARE_LIST)

read_db $design
set block [ord::get_db_block]

set spares {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z]+)_([0-9]+)_} [$inst getName] -> band island]} continue
    lassign [$inst getLocation] x y
    lappend spares [list $band $island [$inst getName] [[$inst getMaster] getName] \
        [format %.2f [ord::dbu_to_microns $x]] [format %.2f [ord::dbu_to_microns $y]] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
if {![llength $spares]} { error "no spare cells in $design" }

set file [open $output w]
puts $file "# Spare cells of the base layout, written by scripts/spare_list.tcl from the placed database (make spare-list)."
puts $file "band,island,name,type,x_um,y_um,orient"
foreach spare [lsort -index 2 $spares] {
    lassign $spare band island name master x y orient status
    if {$status ne "FIRM"} { error "spare $name is $status, not fixed" }
    puts $file [join [list $band $island $name $master $x $y $orient] ,]
}
close $file
puts "spare list: [llength $spares] cells in $output"
