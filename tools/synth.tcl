lassign $argv file_list netlist report_dir gating
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 8

# LIBRARIES

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty flow/bond_pad.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

# The pads are placed by hand in the RTL and must never be chosen for logic.
set_dont_use {sg13g2_IOPad* sg13g2_sighold}

# REGISTERS

# Keep every register of the RTL under its own name and polarity, constant and
# duplicate ones included, so the register-level checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES

# Every core_clk register group of eight bits or more that loads together
# gets a clock gate in place of its hold logic. The other clock domains keep
# their hold logic.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8 -except {
    u_core.u_tap u_core.u_spi u_core.u_rx_a u_core.u_rx_b u_core.u_afe.afe_q u_core.u_afe.toggle_seen
}

# The area breakdown builds a flat netlist without them as its reference.
if {$gating eq "off"} { set_clock_gating -off }

# DESIGN

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
read_rtl -top pectolite_chip {*}$files
read_sdc -read_dir /opt/signoff constraints/func.sdc
read_sdc constraints/synthesis.sdc

# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $report_dir/synth_stages
write_netlist $netlist

# REPORTS

report_results > $report_dir/synth_results.rpt
report_cell_usage > $report_dir/synth_cells.rpt
report_design_area > $report_dir/synth_area.rpt
report_checks -path_count 20 > $report_dir/synth_paths.rpt
