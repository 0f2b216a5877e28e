read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# The first rebuffer cell under a name that no step of the flow gives.
foreach inst [$block getInsts] {
    if {[regexp {^rebuffer([0-9]+)$} [$inst getName] -> number]} break
}
set old_name [$inst getName]
$inst rename spare_cell_$number
puts "$old_name renamed [$inst getName]"
write_db $::env(CASE_OUTPUT)
