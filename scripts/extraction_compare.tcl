set design $::env(EXTRACT_DESIGN)
set rules $::env(EXTRACT_RULES)
set spef $::env(EXTRACT_SPEF)

# OpenROAD cannot read the router's database, so it takes the final DEF.
if {[file extension $design] eq ".def"} {
    source flow/settings.tcl
    source flow/views.tcl
    read_layout_views
    read_def $design
} else {
    read_db $design
}

# EXTRACTION

extract_parasitics -ext_model_file $rules {*}$::env(EXTRACT_ARGS)
write_spef $spef

# SIGNAL NET TOTALS

# The database holds capacitance in fF and resistance in ohm, as the SPEF
# writes them. Coupling is counted once in each of the two nets it joins, as
# the SPEF's net totals count it.
set nets 0
set ground 0.0
set coupling 0.0
set resistance 0.0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    incr nets
    set ground [expr {$ground + [$net getTotalCapacitance]}]
    set coupling [expr {$coupling + [$net getTotalCouplingCap]}]
    set resistance [expr {$resistance + [$net getTotalResistance]}]
}
set total [expr {$ground + $coupling}]

puts "rules [file tail $rules]"
puts "signal nets $nets"
puts [format "capacitance %.1f pF, coupling %.1f pF (%.0f%%)" \
    [expr {$total / 1000}] [expr {$coupling / 1000}] [expr {100 * $coupling / $total}]]
puts [format "resistance %.3f Mohm" [expr {$resistance / 1e6}]]
