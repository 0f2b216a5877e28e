source flow/settings.tcl
source flow/views.tcl
source flow/spare_cells.tcl
set base $::env(ECO_BASE)
set results $::env(DESIGN_DIR)

read_timing_views
read_db $base/final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc loads_of {net} {
    lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}
}

proc pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "$inst_name/$pin is open" }
    return $net
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SIGNALS OF THE BASE

# Only registers keep their names after synthesis, so each signal that the
# track gate needs is found at a register pin. init is the D input of the
# register file's init_q, and the D input of the tracker's k_offset_write is
# offset_we and not init, which gives init or offset_we once it is ORed with
# init. publish is phase 6 of the sequencer (binary phase_q, which synthesis
# keeps), and the tracker's reset is the reset pin of that same register.
set signals [dict create \
    frame_start [pin_net {u_core.u_corr.frame_start$_DFF_PN0_} Q] \
    track [pin_net {u_core.u_regs.track$_DFFE_PN1P_} Q] \
    init [pin_net {u_core.u_regs.init_q$_DFF_PN0_} D] \
    offset_write [pin_net {u_core.u_trk.k_offset_write$_DFF_PN0_} D] \
    phase_0 [pin_net {u_core.u_seq.phase_q[0]$_DFF_PN0_} Q] \
    phase_1 [pin_net {u_core.u_seq.phase_q[1]$_DFF_PN0_} Q] \
    phase_2 [pin_net {u_core.u_seq.phase_q[2]$_DFF_PN0_} Q] \
    tracker_reset [pin_net {u_core.u_trk.k_offset_write$_DFF_PN0_} RESET_B]]

# TRACKER LOADS OF TRACK

# track feeds the tracker and the register read-back. A load belongs to the
# tracker when every register that it reaches within a few gates is one of
# the tracker's, and to the read-back when none is. A load that reaches both
# would need its logic copied, so the stage stops there.
proc reached_registers {iterm depth} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} { return [list [$inst getName]] }
    if {$depth == 0} { return [list "?[$inst getName]"] }
    set reached {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [loads_of [$output getNet]] { lappend reached {*}[reached_registers $load [expr {$depth - 1}]] }
    }
    lsort -unique $reached
}

# Buffers and inverters on track are followed, with the polarity that they
# give, and each logic load on the way is judged by itself. A tracker load on
# an inverted net takes the gate's inverted output.
set tracker_loads {}
set pending [list [list [dict get $signals track] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [loads_of $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
            set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
            if {$output ne "NULL"} { lappend pending [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]] }
            continue
        }
        set reached [reached_registers $iterm 6]
        set tracker [llength [lsearch -all -glob $reached {u_core.u_trk.*}]]
        if {$tracker == [llength $reached]} {
            lappend tracker_loads [list $iterm $inverted]
            puts "track load $name: tracker, [expr {$inverted ? "inverted" : "upright"}] ([llength $reached] registers)"
        } elseif {$tracker == 0} {
            puts "track load $name: not the tracker's ([llength $reached] registers)"
        } else {
            error "track load $name reaches tracker and other registers: $reached"
        }
    }
}
if {![llength $tracker_loads]} { error "no tracker load on track" }

# NEAREST ISLAND

# The island nearest the middle of the signals' drivers and the tracker's
# track loads serves the whole gate.
set points {}
dict for {name net} $signals {
    lappend points [centre [[driver_of $net] getInst]]
}
foreach load $tracker_loads { lappend points [centre [[lindex $load 0] getInst]] }
set sum_x 0
set sum_y 0
foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
}
set middle_x [expr {$sum_x / [llength $points]}]
set middle_y [expr {$sum_y / [llength $points]}]

set islands [dict create]
foreach row [read_spare_list flow/spares.csv] {
    lassign $row band island name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { error "spare $name of the list is not in the database" }
    dict lappend islands ${band}_$island $inst
}
set best ""
dict for {island members} $islands {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
    }
    set distance [expr {hypot($sum_x / [llength $members] - $middle_x, $sum_y / [llength $members] - $middle_y)}]
    if {$best eq "" || $distance < $best_distance} {
        set best $island
        set best_distance $distance
    }
}
puts [format "island %s, %.1f um from the middle of the gate's signals at (%.1f, %.1f) um" $best \
    [ord::dbu_to_microns [expr {round($best_distance)}]] [ord::dbu_to_microns $middle_x] [ord::dbu_to_microns $middle_y]]
set prefix spare_$best

# TAPS

# A signal is taken from the net of its buffer tree, from the root down, that
# has room for the loads added and lies nearest the island, so that no net
# goes over the fanout limit and the new wires stay short.
lassign {0 0 0} island_x island_y island_cells
foreach inst [dict get $islands $best] {
    lassign [centre $inst] x y
    incr island_x $x
    incr island_y $y
    incr island_cells
}
set island_x [expr {$island_x / $island_cells}]
set island_y [expr {$island_y / $island_cells}]

proc tap {net added} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set best ""
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set loads [loads_of $current]
        if {[llength $loads] + $added <= $::tie_fanout} {
            lassign [centre [[driver_of $current] getInst]] x y
            set distance [expr {hypot($x - $::island_x, $y - $::island_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} { lappend pending $output }
        }
    }
    if {$best eq ""} { error "no net of [$net getName]'s tree has room for $added loads" }
    return $best
}

# CONNECTIONS

# Each spare input named here leaves its tie cell for the net given, and each
# output named gets a new net. Spares keep dont_touch once they are wired.
set touched [dict create]
proc wire {spare pin net} {
    set inst [$::block findInst $::prefix$spare]
    if {$inst eq "NULL"} { error "no spare $::prefix$spare" }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch [string match spare_*_low_* [$old getName]]
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    dict set ::touched $name $net
    return $net
}

proc output {spare pin name} {
    set net [new_net $name]
    wire $spare $pin $net
    return $net
}

foreach name {frame_start track init offset_write phase_0 phase_1 phase_2} {
    dict set signals $name [tap [dict get $signals $name] 1]
}
set reset [tap [dict get $signals tracker_reset] 2]

set report_q [output _dfrbp_1_0 Q eco_report_published]
set peaks_q [output _dfrbp_1_1 Q eco_peaks_published]

# clear = init or an accepted OFFSET write
wire _nor2_1_0 A [dict get $signals init]
wire _nor2_1_0 B [dict get $signals offset_write]
set clear_n [output _nor2_1_0 Y eco_clear_n]

# publish = phase 6
wire _nand2_1_0 A [dict get $signals phase_2]
wire _nand2_1_0 B [dict get $signals phase_1]
set phase_6_n [output _nand2_1_0 Y eco_phase_6_n]
wire _nor2_1_1 A $phase_6_n
wire _nor2_1_1 B [dict get $signals phase_0]
set publish [output _nor2_1_1 Y eco_publish]

# report published since the last clear
wire _or2_1_0 A $publish
wire _or2_1_0 B $report_q
set report_set [output _or2_1_0 X eco_report_set]
wire _and2_1_0 A $report_set
wire _and2_1_0 B $clear_n
wire _dfrbp_1_0 D [output _and2_1_0 X eco_report_next]
wire _dfrbp_1_0 RESET_B $reset

# the frame's peaks came from such a report, loaded at frame_start
wire _mux2_1_0 A0 $peaks_q
wire _mux2_1_0 A1 $report_q
wire _mux2_1_0 S [dict get $signals frame_start]
set peaks_load [output _mux2_1_0 X eco_peaks_load]
wire _nand2_1_1 A $peaks_load
wire _nand2_1_1 B $clear_n
set peaks_next_n [output _nand2_1_1 Y eco_peaks_next_n]
wire _inv_1_0 A $peaks_next_n
wire _dfrbp_1_1 D [output _inv_1_0 Y eco_peaks_next]
wire _dfrbp_1_1 RESET_B $reset

# track for the tracker. The track register resets to 1, and synthesis maps
# it on a flop that resets to 0 with its value inverted, so its Q is track
# inverted: then the AOI takes Q on B1 and the inverted peaks flag on both
# A pins, which gives track and the flag.
set track_register [[driver_of [dict get $signals track]] getInst]
set track_inverted [expr {[regexp {_[PN][PN]1[PN]?_$} [$track_register getName]]
    && [[$track_register getMaster] findMTerm SET_B] eq "NULL"}]
if {$track_inverted} {
    set peaks_n [output _dfrbp_1_1 Q_N eco_peaks_published_n]
    wire _a21oi_1_0 A1 $peaks_n
    wire _a21oi_1_0 A2 $peaks_n
    wire _a21oi_1_0 B1 [dict get $signals track]
    set track_gated [output _a21oi_1_0 Y eco_track_gated]
    wire _inv_1_1 A $track_gated
    set track_gated_n [output _inv_1_1 Y eco_track_gated_n]
    set gated_like_q $track_gated_n
    set gated_inverted $track_gated
} else {
    # B1 stays on its tie cell
    wire _a21oi_1_0 A1 [dict get $signals track]
    wire _a21oi_1_0 A2 $peaks_q
    set track_gated_n [output _a21oi_1_0 Y eco_track_gated_n]
    wire _inv_1_1 A $track_gated_n
    set track_gated [output _inv_1_1 Y eco_track_gated]
    set gated_like_q $track_gated
    set gated_inverted $track_gated_n
}
puts "track register [$track_register getName]: Q is track[expr {$track_inverted ? " inverted" : ""}]"
foreach load $tracker_loads {
    lassign $load iterm inverted
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [expr {$inverted ? $gated_inverted : $gated_like_q}]
    dict set touched [$old getName] $old
}

foreach spare {_dfrbp_1_0 _dfrbp_1_1 _nor2_1_0 _nand2_1_0 _nor2_1_1 _or2_1_0 _and2_1_0 _mux2_1_0 _nand2_1_1 _inv_1_0 _a21oi_1_0 _inv_1_1} {
    puts "spare used: $prefix$spare"
}

# ROUTING

# Only the touched nets lose their wires. No cell is added, moved or resized,
# so fill and placement stay as they are, and antennas are mended with metal
# bridges only.
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $results/eco_drc.rpt
set bridged [repair_antennas $antenna_cell -ratio_margin $routed_antenna_margin -jumper_only]
puts "routed antenna repair: $bridged"
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal5 -output_drc $results/eco_drc.rpt
check_antennas -report_file $results/eco_antenna.rpt
global_connect
check_placement

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_*} $results/final_pg.v
