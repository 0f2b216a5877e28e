source flow/settings.tcl
source flow/views.tcl
source flow/hold_modes.tcl
set results $::env(DESIGN_DIR)

read_modes $results/7_cts.odb
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use

# HOLD IN SCAN TEST

# All clocks run in phase in scan test, so paths between trees of unlike
# latency and the shift paths into the lockup latches need hold repair of
# their own. The repair sees normal operation too, and keeps its setup.
estimate_parasitics -placement
repair_timing -hold -hold_margin $test_hold_margin

# Design repair passes over nets that every mode holds constant. Capture
# leaves scan_en free under its 20 ns bound, so the scan enable tree gets its
# slew, load and fanout repair here, where capture sees it switch.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
check_placement
global_connect

write_db $results/8_hold.odb
write_def $results/8_hold.def
