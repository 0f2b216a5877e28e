include = "signoff/pectolite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pectolite/synth.v"
def = "build/pectolite/final.def"
gds = "build/pectolite/final.gds"

# BENCH

# design.json holds the twelve runs that the design check allows. MBIST after
# a scan phase, and started with test_mode high, is the thirteenth run of the
# same bench. A release run leaves extra benches out, so make own-checks also
# runs it (mbist-test-mode, with its bad input).
[[extra_bench]]
top = "pectolite_tb"
files = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/jtag_host.sv", "tb/pectolite_tb.sv"]
plusargs = ["+test=test_mode"]

# The tracker's cases around resets in traffic and at the ends of the axis
# (design review, D3). make own-checks runs them too, with their bad inputs.
[[extra_bench]]
top = "tracker_tb"
files = ["tb/adc_source.sv", "tb/spi_host.sv", "tb/jtag_host.sv", "tb/tracker_tb.sv"]
plusargs = ["+test=rst_n", "+test=soft_reset", "+test=peaks"]

# CORNERS

# The pads' own Liberty views, named by the pad supply at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# CLOCKS AND PORTS

# The SPI hold latch opens while spi_cs_n is high, so the select is its clock.
[[timing.clock]]
name = "spi_cs"
modes = ["func", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

[[timing.port]]
name = "spi_miso"
modes = ["func", "mbist"]
load_ff = 10000

[[timing.port]]
name = "irq"
modes = ["func", "mbist"]
load_ff = 10000

# The tri-state pad's tables end at 10 pF with its own 0.25 pF.
[[timing.port]]
name = "tdo"
modes = ["func", "mbist"]
load_ff = 9500

# The same loads in scan test, where irq and spi_miso have a bound but no
# budget.
[[timing.port]]
name = "spi_miso"
modes = ["shift", "capture"]
load_ff = 10000

[[timing.port]]
name = "irq"
modes = ["shift", "capture"]
load_ff = 10000

# Every output drives 10 pF on the board, above the pads' own Liberty limits
# but inside their tables. The bond pad outside each pad cell is the pin that
# the board load hangs on.
[[timing.macro_pin]]
name = ["u_pad_afe_ctrl_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad", "u_bond_afe_ctrl_*/pad", "u_bond_spi_miso/pad", "u_bond_irq/pad", "u_bond_tdo/pad"]
reason = "a 10 pF board load on each output pad and its bond pad, inside the output pad's timing tables"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS

[[macro]]
name = "pectolite_bond_pad"
lef = "flow/bond_pad.lef"
lib = { slow = "flow/bond_pad.lib", typical = "flow/bond_pad.lib", fast = "flow/bond_pad.lib" }
model = ["flow/bond_pad.v"]
gds = "build/pectolite/bond_pad.gds"
netlist = "flow/bond_pad.cdl"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models/sram_array_model.sv", "tb/sram_models/sram_enable_guard.sv", "tb/sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models/sram_array_model.sv", "tb/sram_models/sram_enable_guard.sv", "tb/sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models/sram_array_model.sv", "tb/sram_models/sram_enable_guard.sv", "tb/sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# The pad ring is the kit's I/O library.

[[macro]]
name = "sg13g2_IOPadIn"
model = ["tb/pad_models/sg13g2_IOPadIn.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadOut16mA"
model = ["tb/pad_models/sg13g2_IOPadOut16mA.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadTriOut16mA"
model = ["tb/pad_models/sg13g2_IOPadTriOut16mA.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }

[[macro]]
name = "sg13g2_IOPadVdd"
model = ["tb/pad_models/sg13g2_IOPadVdd.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadVss"
model = ["tb/pad_models/sg13g2_IOPadVss.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIOVdd"
model = ["tb/pad_models/sg13g2_IOPadIOVdd.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIOVss"
model = ["tb/pad_models/sg13g2_IOPadIOVss.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Corner"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler200"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler400"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the chains are stitched after placement and the afe_ctrl[5:0] test mux then carries their ends"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

[[allow]]
what = "latch"
names = ["u_core.u_spi.u_hold.u_cell"]
reason = "the SPI hold latch of the RTL, open while spi_cs_n is high"

[[allow]]
what = "latch"
names = ["*.g_word*.g_bit*.u_cell", "*.g_word*.word_q*"]
reason = "the latch arrays of the per-pen words and lane vectors, one clock gate a word, opaque in test_mode"

# CROSSINGS

# Scan test: every clock comes from the tester in phase, the reset
# synchronizers are bypassed and the SPI and reset pins change only between
# capture pulses.
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n", "spi_cs_n", "spi_mosi"]
modes = ["capture"]
reason = "in scan test the tester holds the resets and SPI inputs steady around each capture pulse"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["afe_ctrl"]
modes = ["capture"]
reason = "in scan test the chain ends drive afe_ctrl[5:0], strobed by the tester in phase with every clock"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_regs.u_sync_cs.stage1_q"]
reason = "the end of an SPI transfer, into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rx_a.u_fifo.wgray", "u_core.u_rx_a.u_fifo.rgray", "u_core.u_rx_b.u_fifo.wgray", "u_core.u_rx_b.u_fifo.rgray"]
reason = "Gray-coded pointers of the lane FIFOs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_regs.rsp_toggle", "u_core.u_afe.toggle", "u_core.u_tap.mbist_start"]
reason = "toggles of the SPI request and response, the AFE value and the MBIST start"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done", "u_core.u_mbist.running", "u_core.u_mbist.start_ack"]
to = ["u_core.u_tap.u_sync_done.stage1_q", "u_core.u_tap.u_sync_running.stage1_q", "u_core.u_tap.u_sync_ack.stage1_q"]
reason = "the MBIST done and running levels and the start acknowledge, into tck"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_a.u_fifo.storage", "u_core.u_rx_b.u_fifo.storage"]
reason = "FIFO words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_we", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "the SPI request is held until its toggle has crossed into core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.rsp_data"]
reason = "the response is held until its toggle has crossed into spi_sclk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_afe.held"]
reason = "the AFE value is held until its toggle has crossed into adc_clk"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.done", "u_core.u_mbist.busy", "u_core.u_mbist.run_length", "u_core.u_mbist.g_bank[*].u_collar.fail", "u_core.u_mbist.g_bank[*].u_collar.fail_addr", "u_core.u_mbist.u_collar_m.fail", "u_core.u_mbist.u_collar_m.fail_addr", "u_core.u_mbist.u_collar_t.fail", "u_core.u_mbist.u_collar_t.fail_addr"]
to = ["u_core.u_tap.dr_shift"]
reason = "the MBIST status is held, and the TAP loads it only once done has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi.u_hold.u_cell"]
reason = "spi_cs_n clocks the SPI hold latch, whose data input is constant"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi.u_hold.u_cell"]
reason = "the hold latch keeps the SPI side in reset until spi_cs_n rises, while spi_sclk is idle"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
modes = ["func", "mbist"]
reason = "rst_n resets the SPI side directly and is released while spi_sclk is idle, because spi_cs_n is then high or the hold latch, which rst_n sets, keeps a transfer that overlapped the reset in reset until spi_cs_n rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_rst_core.u_sync.*", "u_core.u_rst_adc.u_sync.*"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and is released through the two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "trst_n clears the TAP asynchronously, and the host releases it with tck idle"

# SPARES

# The spare list that the ECO reads is committed, and must be the one that
# the layout gives.
[[rebuilt]]
committed = "flow/spares.csv"
built = "build/pectolite/spares.csv"

# OUTLINE

# Fixed at the release 2.0 RTL freeze: 56% of the synthesized cell and macro
# area (1.635 mm2) gives a core of 1,708.32 x 1,704.78 um and a die of
# 2,409 um on a side, inside the locked die area of release 1.1.
[[goal]]
figure = "die_width_um"
max = 2409.0

[[goal]]
figure = "die_height_um"
max = 2409.0

[[goal]]
figure = "core_area_um2"
max = 2912310.0

# FAULTS

# R1, JTAG budgets in scan test
[[fault]]
patch = "tests/faults/r1_jtag_budgets_in_scan.patch"
fails = "slack:output_setup/shift"
release = true

# R2, reset synchronizer on spi_sclk
[[fault]]
patch = "tests/faults/r2_sclk_reset_synchronizer.patch"
fails = "bench:run/test=spi"

# R3, pivots in row order
[[fault]]
patch = "tests/faults/r3_pivot_in_row_order.patch"
fails = "bench:run/test=singular"

# R4, BIST_EN without idle cycle
[[fault]]
patch = "tests/faults/r4_bist_en_without_idle.patch"
fails = "bench:run/test=mbist_traffic"

# R5, irq timed in one cycle
[[fault]]
patch = "tests/faults/r5_irq_single_cycle.patch"
fails = "slack:output_setup/func"
release = true

# S1, request reset by spi_cs_n
[[fault]]
patch = "tests/faults/s1_request_reset_by_cs.patch"
fails = "bench:run/test=spi"

# S2, unswept columns ignored
[[fault]]
patch = "tests/faults/s2_unswept_column_ignored.patch"
fails = "bench:run/test=singular"

# S3, T kept after MBIST
[[fault]]
patch = "tests/faults/s3_t_kept_after_mbist.patch"
fails = "bench:run/test=mbist_traffic"

# S4, report copy unlocked
[[fault]]
patch = "tests/faults/s4_report_copy_unlocked.patch"
fails = "bench:run/test=spi"

# S5, clear naming any frame
[[fault]]
patch = "tests/faults/s5_irq_clear_any_frame.patch"
fails = "bench:run/test=spi"

# Checkerboard written as solid in the collar
[[fault]]
patch = "tests/faults/checkerboard_written_solid.patch"
fails = "bench:run/test=mbist_faults,sram_faults=march"

# Reads of March element 4 not compared
[[fault]]
patch = "tests/faults/march_compare_dropped.patch"
fails = "bench:run/test=mbist_faults,sram_faults=march"

# Lockup latch removed
# make -o keeps the copy from remaking the layout stages that it lacks.
[[fault]]
name = "lockup_latch_removed"
build = "make -f tests/faults/faults.mk -o build/pectolite/final.def lockup-removed CHECK_THREADS=1"
command = "make -o build/pectolite/final.def scan-chains CHECK_THREADS=1"
says = "FAIL lockups_missing"
needs = ["build/pectolite/final.odb"]

# Clear beating a publication
[[fault]]
patch = "tests/faults/irq_clear_beats_publish.patch"
fails = "bench:run/test=spi"

# Gating removed from the T wrapper
# The scan-quiet run on the RTL must see T's pins move in test_mode.
[[fault]]
name = "t_gating_removed"
patch = "tests/faults/t_gating_removed.patch"
command = "make scan-quiet-rtl"
says = "FAIL scan_quiet_rtl"

# D5, decorrelation started after its latest start
[[fault]]
patch = "tests/faults/d5_decorrelation_late.patch"
fails = "bench:run/test=workload"

# D1, loop update held past the chip-1 snapshot
[[fault]]
patch = "tests/faults/d1_loop_past_snapshot.patch"
fails = "bench:run/test=workload"

# Latch array words open during shift
# The test-mode run must see a word gate open while scan_en is high.
[[fault]]
name = "latch_array_open_in_shift"
patch = "tests/faults/latch_array_open_in_shift.patch"
command = "make mbist-test-mode"
says = "latch array word open while scan_en is high"
