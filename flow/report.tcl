source flow/settings.tcl
source flow/views.tcl
set results $::env(DESIGN_DIR)
set stage $::env(REPORT_STAGE)

read_db $results/$stage.odb
read_timing_views
if {[info exists ::env(CLOCK_TREE_BUILT)]} { set ::clock_tree_built 1 }
read_sdc constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
if {[info exists ::env(EXTRACT_ARGS)]} {
    # The pad nets join their bond pads by abutment alone, with no routed
    # wire, and the extractor of the flow may need to be told so.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$::env(EXTRACT_ARGS)
    write_spef $results/${stage}.spef
    read_spef $results/${stage}.spef
} else {
    estimate_parasitics -placement
}

# SLACK BY PATH GROUP

# Each end appears once under its group, so the violators of a group add up to
# its total negative slack.
with_output_to_variable ends {report_checks -path_delay max -group_path_count 1000000 -format end -digits 3}
set worst {}
set total {}
set failing {}
foreach line [split $ends \n] {
    if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
        dict set worst $group ""
        dict set total $group 0.0
        dict set failing $group 0
    } elseif {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
        if {[dict get $worst $group] eq ""} { dict set worst $group $slack }
        if {$slack < 0} {
            dict set total $group [expr {[dict get $total $group] + $slack}]
            dict incr failing $group
        }
    }
}
set report [open $results/${stage}_timing.rpt w]
puts $report [format "%-14s %9s %10s %8s" group wns_ns tns_ns failing]
dict for {group slack} $worst {
    puts $report [format "%-14s %9.3f %10.3f %8d" $group $slack [dict get $total $group] [dict get $failing $group]]
}
close $report

report_checks -path_delay max -group_path_count 5 -format end > $results/${stage}_ends.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $results/${stage}_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end > $results/${stage}_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/${stage}_limits.rpt

# UTILIZATION

report_design_area > $results/${stage}_area.rpt
