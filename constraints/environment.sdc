# DERATES

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# PADS

# The pads are driven from the board, which no cell of the kit models, so the
# inputs get an edge rate instead of a driving cell.
set_input_transition 0.7 [all_inputs]
set_load 10.0 [all_outputs]
# The tri-state pad's tables end at 10 pF, its own 0.25 pF included, so the
# board may load tdo with 9.5 pF at most.
set_load 9.5 [get_ports tdo]

# DESIGN RULES

set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]
