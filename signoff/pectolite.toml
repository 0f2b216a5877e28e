include = "signoff/pectolite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pectolite/synth.v"
def = "build/pectolite/final.def"
gds = "build/pectolite/final.gds"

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

# Every output drives 10 pF on the board, above the pads' own Liberty limits
# but inside their tables.
[[timing.macro_pin]]
name = ["u_pad_afe_ctrl_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_tdo/pad",
        "IO_BOND_u_pad_afe_ctrl_*/pad", "IO_BOND_u_pad_spi_miso/pad", "IO_BOND_u_pad_irq/pad", "IO_BOND_u_pad_tdo/pad"]
reason = "a 10 pF board load on each output pad and its bond pad, inside the pad's timing tables"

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

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/sram_models/sram_array_model.sv", "tb/sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram_models/sram_array_model.sv", "tb/sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram_models/sram_array_model.sv", "tb/sram_models/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]

# The pad ring is the kit's I/O library.

[[macro]]
name = "sg13g2_IOPadIn"
model = ["tb/pad_models/sg13g2_IOPadIn.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadOut16mA"
model = ["tb/pad_models/sg13g2_IOPadOut16mA.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadTriOut16mA"
model = ["tb/pad_models/sg13g2_IOPadTriOut16mA.sv"]
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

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
