# CLOCKS

# The tester drives every clock pad at 25 MHz in phase, so paths between the
# domains are timed like any other in scan test.
foreach clock {core_clk adc_clk spi_sclk tck} {
    create_clock -name $clock -period 40.0 [get_ports $clock]
}
# The SPI hold latch takes spi_cs_n as its clock, as in normal operation.
create_clock -name spi_cs -period 40.0 [get_pins u_core.u_spi.u_hold.u_cell/GATE]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# test_mode bypasses the reset synchronizers, holds tdi and tms inside the chip
# and turns the tdo enable off, so the JTAG pins carry no budget in scan test.
set_case_analysis 1 [get_ports test_mode]
if {$scan_shift} {
    # The tester holds scan_en high through every shift pulse, which selects
    # the scan inputs of the flops, opens every clock gate and keeps every
    # latch array word closed. Capture leaves it free, so that its changes are
    # timed below.
    set_case_analysis 1 [get_ports scan_en]
}

source constraints/environment.sdc
source constraints/adc.sdc

# ASYNCHRONOUS INPUTS

# With the synchronizers bypassed, rst_n and trst_n reach the flops directly.
# The tester changes them, and the SPI inputs, only between capture pulses, so
# they are bounded to half a test cycle instead of timed against a clock.
# scan_en changes with every clock at rest, between the last shift pulse and
# the first capture pulse and back, and the same bound holds its tree to every
# scan flop, clock gate and latch array word enable.
set static_inputs [get_ports {rst_n trst_n spi_cs_n spi_mosi scan_en}]
set_max_delay 20.0 -from $static_inputs
set_false_path -hold -from $static_inputs

# FUNCTIONAL OUTPUTS

# The tester strobes only the scan outputs. spi_miso and irq are bounded to
# half a test cycle so that they still settle before the next shift.
set functional_outputs [get_ports {spi_miso irq}]
set_max_delay 20.0 -to $functional_outputs
set_false_path -hold -to $functional_outputs

# With its enable off the tdo pad does not drive the pin, which rests at the
# board's pull-down. Holding the port at 0 says so, since the timer would
# otherwise list the undriven pin as an output without a budget.
set_case_analysis 0 [get_ports tdo]
