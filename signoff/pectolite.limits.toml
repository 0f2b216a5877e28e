kind = "block"
kit = "ihp-sg13g2"
cells = 66000                  # ceiling, twice the 33,000 estimate

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
# 2% at 1.25 times the peak power is 1.6% at the peak itself
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# the correlator at full rate while the decorrelator runs
[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "adc_clk"
modes = ["func", "mbist"]
period_ns = 30.0
uncertainty_ns = [0.05, 0.9]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "tck"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS

[[timing.port]]
name = "adc_a_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [2.0, 13.5]
against = "pin"

[[timing.port]]
name = "adc_b_*"
modes = ["func", "mbist", "shift", "capture"]
input_ns = [2.0, 13.5]
against = "pin"

[[timing.port]]
name = "afe_ctrl*"
modes = ["func", "mbist", "shift", "capture"]
output_ns = [0.0, 16.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "tms"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdi"
modes = ["func", "mbist"]
input_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
output_ns = [0.0, 40.0]
against = "pin"

# THROUGHPUT AND TEST TIME

[[goal]]
figure = "bench_report_latency_cycles"
max = 28672

[[goal]]
figure = "bench_frame_cycles"
max = 32768

[[goal]]
figure = "bench_mbist_cycles"
max = 25000

# OUTLINE

# Fixed at RTL freeze: 56% utilization of the frozen synthesized cell and
# macro area gives a core of 1,781.76 x 1,780.38 um and, with the core ring,
# the I/O cells, the bond pads and the seal ring, a die of 2,482 um a side.
[[goal]]
figure = "die_area_um2"
max = 6160324.0
