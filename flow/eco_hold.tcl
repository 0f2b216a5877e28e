source flow/settings.tcl
source flow/views.tcl
source flow/hold_modes.tcl
set results $::env(DESIGN_DIR)
set stage_out 11_eco

read_modes $results/10_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# PARASITICS OF THE ROUTED DESIGN

extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
write_spef $results/${stage_out}_before.spef
read_spef $results/${stage_out}_before.spef

# SETUP AND HOLD ON THE ROUTED WIRES

# Setup, then hold, is mended once more in every mode on the extracted wires,
# where the clock trees of scan test come out further apart than estimated
# and the long pad nets slower.
set places {}
foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
}

remove_fillers
global_route -start_incremental

# USEFUL SKEW AT LATCH READS

# A read out of a latch array has the half cycle after its word opens. A
# flip-flop that such a read misses into, and whose own paths have time to
# spare, takes its clock through a delay cell. The hold repair below sees the
# later clock.
set latch_skew_cell sg13g2_dlygate4sd1_1  ;# about 0.3 ns at the slow corner
set latch_skew_room 0.8                    ;# ns, slack that the register's own paths keep
# A register that still misses after one delay cell takes a second, as long as
# its own paths keep the same room.
foreach pass {1 2} {
    set skewed 0
    foreach end [find_timing_paths -path_delay max -slack_max 0.0 -group_path_count 200 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set start_cell [get_property $start instance]
        if {[get_property [get_property $start_cell liberty_cell] name] ne "sg13g2_dlhrq_1"} continue
        set register [get_property [get_property $end endpoint] instance]
        if {![string match *dfrbp* [get_property [get_property $register liberty_cell] name]]} continue
        set clock_pin [get_pins -of_objects $register -filter "direction == input && is_clock"]
        if {[llength $clock_pin] != 1} continue
        set onward [find_timing_paths -from $register -path_delay max]
        if {[llength $onward] && [get_property [lindex $onward 0] slack] < $latch_skew_room} continue
        insert_buffer -buffer_cell $latch_skew_cell -load_pins $clock_pin -buffer_name latch_skew -net_name latch_skew
        incr skewed
    }
    puts "registers behind latch reads with a later clock, pass $pass: $skewed"
}

# SRAM WRITE SKEW

# The SRAM branch leads the registers by more than the 0.6 ns planned (the
# first tap of the trunk already gives 1.2 ns), which the reads and the SRAM
# input hold do not need and the correlator's writes into the bank SRAMs pay
# for: a1 and b1 met by 0.14 ns here and missed by 0.01 ns at sign-off, whose
# extraction reads these long writes 0.16 ns slower. A macro whose writes
# have less than sram_skew_below, while its reads keep sram_skew_room, takes a
# delay cell in front of its own branch buffer. The hold repair below sees
# the later clock.
set sram_skew_below 0.3                    ;# ns, write slack here
set sram_skew_room 1.0                     ;# ns, slack that the macro's reads keep
set skewed 0
foreach macro [get_cells u_core.u_sram_*.u_macro] {
    set name [get_full_name $macro]
    set writes [find_timing_paths -to [get_pins -of_objects $macro -filter "direction == input"] -path_delay max]
    set reads [find_timing_paths -from $macro -path_delay max]
    if {![llength $writes] || ![llength $reads]} continue
    if {[get_property $writes slack] >= $sram_skew_below || [get_property $reads slack] < $sram_skew_room} continue
    set branch [get_pins sram_clk_[lindex [split $name .] end-1]/A]
    insert_buffer -buffer_cell $latch_skew_cell -load_pins $branch -buffer_name sram_skew -net_name sram_skew
    puts [format "SRAM clock of %s later: writes %.3f ns, reads %.3f ns" $name [get_property $writes slack] [get_property $reads slack]]
    incr skewed
}
puts "SRAMs with a later clock: $skewed"

repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# Hold buffers from scan capture land on paths that setup had just mended
# (the lane FIFO pointers into the frame check), so setup is mended once more
# and hold checked again.
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# USEFUL SKEW AT THE LAST SETUP MISSES

# Paths that share a net with a scan-capture hold path keep their delay cells,
# so repair can leave them short of the margin (the lane FIFO read into the
# frame's last-word flag). Such a flip-flop, when its own paths have time to
# spare, takes its clock through a delay cell, as at the latch reads, and hold
# is mended once more. The list is long because some 400 latch inputs that
# borrow sit at zero slack ahead of the flip-flops.
set setup_skew_below 0.25                  ;# ns, rerouting and sign-off's extraction took up to 0.15 ns more
set skewed 0
foreach end [find_timing_paths -path_delay max -slack_max $setup_skew_below -group_path_count 2000 -endpoint_path_count 1] {
    set register [get_property [get_property $end endpoint] instance]
    if {![string match *dfrbp* [get_property [get_property $register liberty_cell] name]]} continue
    set clock_pin [get_pins -of_objects $register -filter "direction == input && is_clock"]
    if {[llength $clock_pin] != 1} continue
    set onward [find_timing_paths -from $register -path_delay max]
    if {[llength $onward] && [get_property [lindex $onward 0] slack] < $latch_skew_room} continue
    insert_buffer -buffer_cell $latch_skew_cell -load_pins $clock_pin -buffer_name setup_skew -net_name setup_skew
    puts [format "later clock at %s: setup %.3f ns" [get_full_name $register] [get_property $end slack]]
    incr skewed
}
puts "registers with a later clock for setup: $skewed"
repair_timing -hold -hold_margin $eco_hold_margin
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# Wires of every net whose pins were added or moved are taken up and routed
# again.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental

filler_placement $filler_cells
global_connect
check_placement
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results/${stage_out}_drc.rpt

# ANTENNAS ON THE ROUTED WIRES

# The router's antenna count on a routed net into an SRAM input came out
# 1.8% below sign-off's and just under the limit (199.1 against 202.6 on
# A_BIST_ADDR[2] of u_sram_a3), so the routed nets are held to a margin and
# mended with metal bridges, which need no room in the rows.
set bridged [repair_antennas $antenna_cell -ratio_margin $routed_antenna_margin -jumper_only]
puts "routed antenna repair: $bridged"
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -output_drc $results/${stage_out}_drc.rpt
check_antennas -report_file $results/${stage_out}_antenna.rpt

write_db $results/$stage_out.odb
write_def $results/$stage_out.def
