# SETTINGS

BENCH_LOGS = $(PECTOLITE_BUILD)/bench
BENCH_TIMEOUT ?= 1800
PRESET_RUNS = rst_n soft_reset mbist late_disable
PRESET_BENCH = tb/adc_source.sv tb/spi_host.sv tb/jtag_host.sv tb/preset_offset_tb.sv
PRESET_TOP = --top preset_offset_tb +cases=tests/cases
PRESET_UNGATED = $(BENCH_LOGS)/preset_offset_ungated

.PHONY: preset-offset preset-offset-netlist preset-offset-bad

preset-offset: $(addprefix preset-offset-rtl-,$(PRESET_RUNS))
preset-offset-netlist: $(addprefix preset-offset-netlist-,$(PRESET_RUNS))
preset-offset-bad: $(addprefix preset-offset-bad-,$(PRESET_RUNS))

.PHONY: $(addprefix preset-offset-rtl-,$(PRESET_RUNS)) $(addprefix preset-offset-netlist-,$(PRESET_RUNS)) \
	$(addprefix preset-offset-bad-,$(PRESET_RUNS))

# A good run exits 0, ends in BENCH PASS and shows no BENCH FAIL and no
# failed assertion, which Poppy reports as ERROR: without changing its exit.
define bench_good_run
	grep -E '^(BENCH|ERROR)' $(1); grep '^BENCH' $(1) | tail -1 | grep -q '^BENCH PASS'
	! grep -qE '^(BENCH FAIL|ERROR:)' $(1)
endef

# A bad run ends in BENCH FAIL with the expected line and no crash or watchdog.
define bench_bad_run
	grep -qF -f $(2) $(1)
	grep '^BENCH' $(1) | tail -1 | grep -qE '^BENCH FAIL [0-9]+ errors'
	! grep -qE '^ERROR:|watchdog' $(1)
endef

# PRESET OFFSETS

$(addprefix preset-offset-rtl-,$(PRESET_RUNS)): preset-offset-rtl-%: $(RTL_LIST)
	mkdir -p $(BENCH_LOGS)
	timeout $(BENCH_TIMEOUT) $(POPPY) $(PRESET_TOP) +test=$* $(PRESET_BENCH) $(SRAM_MODELS) \
		$$(cat $(RTL_LIST)) flow/bond_pad.v $(KIT_MODELS) > $(BENCH_LOGS)/preset_rtl_$*.log 2>&1; \
		echo "$@: exit $$?"
	$(call bench_good_run,$(BENCH_LOGS)/preset_rtl_$*.log)

$(addprefix preset-offset-netlist-,$(PRESET_RUNS)): preset-offset-netlist-%: $(FINAL_NETLIST)
	mkdir -p $(BENCH_LOGS)
	timeout $(BENCH_TIMEOUT) $(POPPY) $(GATE_LIBRARY) $(PRESET_TOP) +test=$* $(PRESET_BENCH) $(SRAM_MODELS) \
		$(GATE_MODELS) $(FINAL_NETLIST) > $(BENCH_LOGS)/preset_netlist_$*.log 2>&1; \
		echo "$@: exit $$?"
	$(call bench_good_run,$(BENCH_LOGS)/preset_netlist_$*.log)

# The bad input is a copy of the RTL whose tracker follows CTRL.track alone.
$(PRESET_UNGATED)/rtl.f: $(RTL_LIST) tests/cases/preset_offset_ungated/edit.sed
	rm -rf $(@D) && mkdir -p $(@D)
	sed -f tests/cases/preset_offset_ungated/edit.sed rtl/pectolite_core.sv > $(@D)/pectolite_core.sv
	! cmp -s rtl/pectolite_core.sv $(@D)/pectolite_core.sv
	sed 's#^rtl/pectolite_core.sv$$#$(@D)/pectolite_core.sv#' $(RTL_LIST) > $@
	grep -qx '$(@D)/pectolite_core.sv' $@

$(addprefix preset-offset-bad-,$(PRESET_RUNS)): preset-offset-bad-%: $(PRESET_UNGATED)/rtl.f
	timeout $(BENCH_TIMEOUT) $(POPPY) $(PRESET_TOP) +test=$* $(PRESET_BENCH) $(SRAM_MODELS) \
		$$(cat $<) flow/bond_pad.v $(KIT_MODELS) > $(BENCH_LOGS)/preset_bad_$*.log 2>&1; \
		echo "$@: exit $$?"
	$(call bench_bad_run,$(BENCH_LOGS)/preset_bad_$*.log,tests/cases/preset_offset_ungated/expected.txt)

# HOST SEQUENCES

# Benches of host sequences against the running chip, with the vectors of
# model/make_host_cases.py in tests/cases/host. Each run is a target of its
# own on one Poppy thread, so that make -j4 runs four side by side.
BENCH_THREADS ?= 1
BENCH_POPPY = poppy sim --seed $(SEED) -nospecify --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) $(SIM_PROBE)
HOST_TOP = +cases=tests/cases
RTL_MODELS = $(SRAM_MODELS) flow/bond_pad.v $(KIT_MODELS)
NETLIST_MODELS = $(GATE_LIBRARY) $(SRAM_MODELS) $(GATE_MODELS) $(FINAL_NETLIST)

SETTINGS_RUNS = code offset
SETTINGS_BENCH = tb/adc_source.sv tb/spi_host.sv tb/settings_frame_tb.sv
REPORT_COPY_BENCH = tb/adc_source.sv tb/spi_host.sv tb/report_copy_tb.sv
HANDSHAKE_RUNS = second_run rst_n
HANDSHAKE_BENCH = tb/adc_source.sv tb/spi_host.sv tb/jtag_host.sv tb/mbist_handshake_tb.sv
REGISTER_READ_BENCH = tb/adc_source.sv tb/spi_host.sv tb/register_read_tb.sv

# A copy of the RTL with seven MAC lanes
LANES7 = $(BENCH_LOGS)/lanes7

# A copy of the RTL with a bad input's fault.patch applied
FAULT_COPY = $(BENCH_LOGS)/fault

# A copy of the RTL with a patch of tests/mutants applied
MUTANT_COPY = $(BENCH_LOGS)/mutant

.PHONY: settings-frame settings-frame-netlist settings-frame-bad report-copy report-copy-netlist report-copy-bad \
	mbist-handshake mbist-handshake-netlist mbist-handshake-bad register-read register-read-bad \
	$(addprefix settings-frame-rtl-,$(SETTINGS_RUNS)) $(addprefix settings-frame-lanes7-,$(SETTINGS_RUNS)) \
	$(addprefix settings-frame-netlist-,$(SETTINGS_RUNS)) $(addprefix settings-frame-bad-,$(SETTINGS_RUNS)) \
	$(addprefix mbist-handshake-rtl-,$(HANDSHAKE_RUNS)) $(addprefix mbist-handshake-netlist-,$(HANDSHAKE_RUNS)) \
	$(addprefix mbist-handshake-bad-,$(HANDSHAKE_RUNS))

settings-frame: $(addprefix settings-frame-rtl-,$(SETTINGS_RUNS)) $(addprefix settings-frame-lanes7-,$(SETTINGS_RUNS))
settings-frame-netlist: $(addprefix settings-frame-netlist-,$(SETTINGS_RUNS))
settings-frame-bad: $(addprefix settings-frame-bad-,$(SETTINGS_RUNS))
mbist-handshake: $(addprefix mbist-handshake-rtl-,$(HANDSHAKE_RUNS))
mbist-handshake-netlist: $(addprefix mbist-handshake-netlist-,$(HANDSHAKE_RUNS))
mbist-handshake-bad: $(addprefix mbist-handshake-bad-,$(HANDSHAKE_RUNS))

# Poppy run: $(1) top, $(2) plusargs, $(3) bench files, $(4) design files, $(5) log
define host_run
	mkdir -p $(BENCH_LOGS)
	timeout $(BENCH_TIMEOUT) $(BENCH_POPPY) --top $(1) $(HOST_TOP) $(2) $(3) $(4) > $(5) 2>&1; \
		echo "$@: exit $$?"
endef

$(LANES7)/rtl.f: $(RTL_LIST) rtl/pectolite_core.sv
	rm -rf $(@D) && mkdir -p $(@D)
	sed 's/^  parameter int MAC_LANES = 4$$/  parameter int MAC_LANES = 7/' rtl/pectolite_core.sv > $(@D)/pectolite_core.sv
	grep -qx '  parameter int MAC_LANES = 7' $(@D)/pectolite_core.sv
	sed 's#^rtl/pectolite_core.sv$$#$(@D)/pectolite_core.sv#' $(RTL_LIST) > $@
	grep -qx '$(@D)/pectolite_core.sv' $@

# The patch is made against the project root, paths a/rtl/... and b/rtl/...
$(FAULT_COPY)/%/rtl.f: tests/cases/%/fault.patch $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null)
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $$(cat $(RTL_LIST)) $(@D)
	patch -s -d $(@D) -p1 --no-backup-if-mismatch < $<
	sed 's#^#$(@D)/#' $(RTL_LIST) > $@

$(MUTANT_COPY)/%/rtl.f: tests/mutants/%.patch $(RTL_LIST) $(shell cat $(RTL_LIST) 2>/dev/null)
	rm -rf $(@D) && mkdir -p $(@D)
	cp --parents $$(cat $(RTL_LIST)) $(@D)
	patch -s -d $(@D) -p1 --no-backup-if-mismatch < $<
	sed 's#^#$(@D)/#' $(RTL_LIST) > $@

# SETTINGS CHANGED WHILE A FRAME ACCUMULATES

$(addprefix settings-frame-rtl-,$(SETTINGS_RUNS)): settings-frame-rtl-%: $(RTL_LIST)
	$(call host_run,settings_frame_tb,+test=$*,$(SETTINGS_BENCH),$$(cat $(RTL_LIST)) $(RTL_MODELS),$(BENCH_LOGS)/settings_rtl_$*.log)
	$(call bench_good_run,$(BENCH_LOGS)/settings_rtl_$*.log)

$(addprefix settings-frame-lanes7-,$(SETTINGS_RUNS)): settings-frame-lanes7-%: $(LANES7)/rtl.f
	$(call host_run,settings_frame_tb,+test=$*,$(SETTINGS_BENCH),$$(cat $<) $(RTL_MODELS),$(BENCH_LOGS)/settings_lanes7_$*.log)
	$(call bench_good_run,$(BENCH_LOGS)/settings_lanes7_$*.log)

$(addprefix settings-frame-netlist-,$(SETTINGS_RUNS)): settings-frame-netlist-%: $(FINAL_NETLIST)
	$(call host_run,settings_frame_tb,+test=$*,$(SETTINGS_BENCH),$(NETLIST_MODELS),$(BENCH_LOGS)/settings_netlist_$*.log)
	$(call bench_good_run,$(BENCH_LOGS)/settings_netlist_$*.log)

$(addprefix settings-frame-bad-,$(SETTINGS_RUNS)): settings-frame-bad-%: $(FAULT_COPY)/settings_frame_fault/rtl.f
	$(call host_run,settings_frame_tb,+test=$*,$(SETTINGS_BENCH),$$(cat $<) $(RTL_MODELS),$(BENCH_LOGS)/settings_bad_$*.log)
	$(call bench_bad_run,$(BENCH_LOGS)/settings_bad_$*.log,tests/cases/settings_frame_fault/expected.txt)

# REPORT COPIES

report-copy: $(RTL_LIST)
	$(call host_run,report_copy_tb,+test=spanning,$(REPORT_COPY_BENCH),$$(cat $(RTL_LIST)) $(RTL_MODELS),$(BENCH_LOGS)/report_copy_rtl.log)
	$(call bench_good_run,$(BENCH_LOGS)/report_copy_rtl.log)

report-copy-netlist: $(FINAL_NETLIST)
	$(call host_run,report_copy_tb,+test=spanning,$(REPORT_COPY_BENCH),$(NETLIST_MODELS),$(BENCH_LOGS)/report_copy_netlist.log)
	$(call bench_good_run,$(BENCH_LOGS)/report_copy_netlist.log)

report-copy-bad: $(FAULT_COPY)/report_copy_fault/rtl.f
	$(call host_run,report_copy_tb,+test=spanning,$(REPORT_COPY_BENCH),$$(cat $<) $(RTL_MODELS),$(BENCH_LOGS)/report_copy_bad.log)
	$(call bench_bad_run,$(BENCH_LOGS)/report_copy_bad.log,tests/cases/report_copy_fault/expected.txt)

# MBIST WITH TCK RESTING

$(addprefix mbist-handshake-rtl-,$(HANDSHAKE_RUNS)): mbist-handshake-rtl-%: $(RTL_LIST)
	$(call host_run,mbist_handshake_tb,+test=$*,$(HANDSHAKE_BENCH),$$(cat $(RTL_LIST)) $(RTL_MODELS),$(BENCH_LOGS)/handshake_rtl_$*.log)
	$(call bench_good_run,$(BENCH_LOGS)/handshake_rtl_$*.log)

$(addprefix mbist-handshake-netlist-,$(HANDSHAKE_RUNS)): mbist-handshake-netlist-%: $(FINAL_NETLIST)
	$(call host_run,mbist_handshake_tb,+test=$*,$(HANDSHAKE_BENCH),$(NETLIST_MODELS),$(BENCH_LOGS)/handshake_netlist_$*.log)
	$(call bench_good_run,$(BENCH_LOGS)/handshake_netlist_$*.log)

# Each run has a bad input of its own, one for each half of the handshake.
$(addprefix mbist-handshake-bad-,$(HANDSHAKE_RUNS)): mbist-handshake-bad-%: $(FAULT_COPY)/mbist_%_fault/rtl.f
	$(call host_run,mbist_handshake_tb,+test=$*,$(HANDSHAKE_BENCH),$$(cat $<) $(RTL_MODELS),$(BENCH_LOGS)/handshake_bad_$*.log)
	$(call bench_bad_run,$(BENCH_LOGS)/handshake_bad_$*.log,tests/cases/mbist_$*_fault/expected.txt)

# REGISTER READS WITH THE SETTINGS OPEN

register-read: $(RTL_LIST)
	$(call host_run,register_read_tb,+test=reads,$(REGISTER_READ_BENCH),$$(cat $(RTL_LIST)) $(RTL_MODELS),$(BENCH_LOGS)/register_read_rtl.log)
	$(call bench_good_run,$(BENCH_LOGS)/register_read_rtl.log)

# Sign-off's survivor 109, whose xshift follows the last written word
# whenever the last request went to CTRL
register-read-bad: $(MUTANT_COPY)/reg_file_register_write_high/rtl.f
	$(call host_run,register_read_tb,+test=reads,$(REGISTER_READ_BENCH),$$(cat $<) $(RTL_MODELS),$(BENCH_LOGS)/register_read_bad.log)
	$(call bench_bad_run,$(BENCH_LOGS)/register_read_bad.log,tests/cases/reg_file_register_write_high/expected.txt)
