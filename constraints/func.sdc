# CLOCKS

create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name adc_clk -period 30.0 [get_ports adc_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
create_clock -name tck -period 100.0 [get_ports tck]

# The SPI hold latch opens while spi_cs_n is high, so the select clocks it. At
# least 50 ns high between transfers of at least eight spi_sclk cycles gives
# the 100 ns period.
create_clock -name spi_cs -period 100.0 [get_pins u_core.u_spi.u_hold.u_cell/GATE]

set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -setup 0.9 [get_clocks adc_clk]
set_clock_uncertainty -setup 1.5 [get_clocks spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks tck]
set_clock_uncertainty -setup 3.0 [get_clocks spi_cs]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE

# The board ties test_mode and scan_en low in normal operation, which keeps
# the reset synchronizers in circuit and the scan muxes on their data inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# CROSSINGS

# The clocks come from separate sources and meet only in the two-flop
# synchronizers, the Gray-coded FIFOs and the SPI reset. Each crossing is
# bounded by the shorter of the two periods, to keep the Gray bits in step,
# and hold is not checked between unrelated edges.
set periods {core_clk 7.5 adc_clk 30.0 spi_sclk 50.0 tck 100.0 spi_cs 100.0}
foreach {launch launch_period} $periods {
    foreach {capture capture_period} $periods {
        if {$launch eq $capture} continue
        set_max_delay -ignore_clock_latency [expr {min($launch_period, $capture_period)}] \
            -from [get_clocks $launch] -to [get_clocks $capture]
        set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
}

source constraints/environment.sdc
source constraints/adc.sdc

# SPI

set_input_delay -clock spi_sclk -max 20.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -min 0.0 [get_ports {spi_cs_n spi_mosi}]
# spi_miso leaves on a rising edge and the host takes it on the next one.
set_output_delay -clock spi_sclk -max 25.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n also reaches the core_clk synchronizer that sees a transfer end.
# Its bound adds one core_clk cycle to the 20 ns the pin may take.
set_max_delay -ignore_clock_latency 27.5 -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# INTERRUPT

set_output_delay -clock core_clk -max 25.0 [get_ports irq]
set_output_delay -clock core_clk -min 0.0 [get_ports irq]

# The irq register holds every level for at least eight core_clk cycles (a
# testbench assertion checks this), so the pad may take five cycles to settle.
set_multicycle_path -setup 5 -to [get_ports irq]
set_multicycle_path -hold 4 -to [get_ports irq]

# JTAG

set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
# tdo leaves on the falling edge of tck, so it has half a period before the
# host samples it on the next rising edge.
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# RESETS

# rst_n asserts asynchronously and is released through the reset
# synchronizers, so it carries no clock. The bound keeps its release within a
# core_clk cycle at every synchronizer.
set_max_delay 7.5 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trst_n clears the TAP asynchronously and the host releases it with tck idle,
# so it carries no clock either.
set_max_delay 10.0 -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]
