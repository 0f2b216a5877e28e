# SYNTHESIS ONLY

# Register clears come from rst_n, which has only a delay limit in the
# functional constraints, and from test_mode, which has no input delay.
# Synthesis takes enables that depend on untimed clears for late and gates no
# register, so both inputs are timed to core_clk here. rst_n keeps its 7.5 ns
# budget. Layout and sign-off read the functional constraints without this.
unset_path_exceptions -from [get_ports rst_n]
set_input_delay -clock core_clk 0 [get_ports {rst_n test_mode}]
