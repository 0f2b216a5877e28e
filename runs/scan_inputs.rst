Scan inputs
===========

The chains start at the adc_b_data[5:0] pads, whose input budget counts
against adc_clk. With the first flop of a chain in core_clk, the path from the
pad to its scan data pin is an adc_clk to core_clk crossing in normal
operation, and the crossing bound of 7.5 ns cannot hold the 13.5 ns input
budget.

::

    u_core.u_sram_a1.dout[59]$_SDFF_PP0_/SCD (sg13g2_sdfrbpq_2)    7.14   15.30   -8.16 (VIOLATED)

A false path from the six pads to the scan data pins closed it, but sign-off
then took adc_b_data[5:0] as asynchronous inputs and listed their functional
paths into the lane B receiver as unlisted crossings. The false path was
removed. Chains 1 to 5 now start on the adc_clk register nearest their scan
input, followed by a lockup latch into core_clk, so the scan input is timed in
its own clock in every mode. Chain 0 starts on the falling-edge tck registers,
and its path from the pad is bounded like any adc_clk to tck path.

========= ===== ==================================== ========
chain     flops clocks, in order                     lockups
========= ===== ==================================== ========
0         1,258 tck (fall, rise), spi_sclk, adc_clk,  3
                core_clk
1 to 5    1,258 adc_clk (one flop), core_clk          1 each
========= ===== ==================================== ========

No chain ends on a synchronizer's first stage: each first stage is followed
directly by its own second stage.
