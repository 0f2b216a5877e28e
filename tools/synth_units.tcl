lassign $argv file_list netlist report_dir
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count 4

# LIBRARIES

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_liberty flow/bond_pad.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

set_dont_use {sg13g2_IOPad* sg13g2_sighold}

# REGISTERS

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES

# None here. With every module kept, synthesis gates few of the groups that
# the flat build gates, so the units are compared with a flat build without
# clock gates, and the gates' saving is taken from the two flat builds.

# HIERARCHY

# Every module keeps its place, with logic optimised over the borders so that
# the area stays close to the flat build. The correlator slices and the
# T-bank arbiter hold no register and would be merged into their parents, so
# they are kept by name.
set_keep_hierarchy -all -across
set_keep_hierarchy correlator_slice t_arbiter

# DESIGN

set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
read_rtl -top pectolite_chip {*}$files

# Pins inside kept modules are named with a slash at each level, so the
# constraints are read from a copy with their pin paths spelled that way. The
# copy lies outside constraints/, where it could not source the files beside
# the original, so they are pasted into it.
set source [open constraints/func.sdc]
set constraints [read $source]
close $source
foreach {match included} [regexp -all -line -inline {^source\s+(\S+)\s*$} $constraints] {
    set source [open $included]
    set constraints [string map [list $match [read $source]] $constraints]
    close $source
}
foreach {match path} [regexp -all -inline {get_pins\s+([^\s\]]+)} $constraints] {
    set constraints [string map [list $match "get_pins [string map {. /} $path]"] $constraints]
}
set sdc $report_dir/func_units.sdc
set copy [open $sdc w]
puts -nonewline $copy $constraints
close $copy
read_sdc -read_dir /opt/signoff $sdc
read_sdc constraints/synthesis.sdc

synthesize
write_netlist $netlist

# REPORTS

report_results > $report_dir/synth_units_results.rpt
report_cell_usage > $report_dir/synth_units_cells.rpt
report_estimate > $report_dir/synth_units_estimate.rpt
